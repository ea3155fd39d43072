#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "hampi_cpd"
CORNERS = ("SS", "FF")
ROUTING = [f"M{level}" for level in range(1, 10)]
COVERED = ROUTING[:7]
SUPPLIES = {"VDD": ("POWER", "primary_power"), "VSS": ("GROUND", "primary_ground")}
SUPPLY_LAYER = "M7"
SCALE = 1000  # database units per um

# A top wire must keep the kit's wide-metal spacing (0.072 um on M4 to M7) from the cover
# obstruction, so that much must stay free around each pin, and an opening may reach no further
# than 0.1 um from a pin.
CLEARANCE = 72
OPENING_REACH = 100

AREA_TOLERANCE = 0.1  # um2
MIDDLE_TOLERANCE = 0.01  # of the edge length
BANK_MASTER = "fakeram7_2048x39"
TOOL_TIMEOUT = 600  # s

results = []


class Unread(Exception):
    pass


def item(name, passed, figures):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {' '.join(str(figures).split())}")


def run_item(name, function, *arguments):
    # A crash of one item is a failure of that item, and the others still run
    try:
        passed, figures = function(*arguments)
    except Exception as error:
        passed, figures = False, f"{type(error).__name__}: {error}"
    item(name, passed, figures)


def microns(units):
    return f"{units / SCALE:g}"


def to_units(text):
    return round(float(text) * SCALE)


def bit_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# Brackets in a port pattern are bus indices, not character sets
def port_match(pattern, names):
    expression = re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."))
    return [name for name in names if expression.fullmatch(name)]


# REGION ARITHMETIC
# Rectangles are (x0, y0, x1, y1) in database units. A region is cut into vertical slabs at every
# x where a rectangle starts or ends.
def spans(rectangles, left, right):
    merged = []
    for low, high in sorted((r[1], r[3]) for r in rectangles if r[0] <= left and r[2] >= right):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def difference(first, second):
    edges = sorted({x for r in first + second for x in (r[0], r[2])})
    left_over = []
    for left, right in zip(edges, edges[1:]):
        for low, high in spans(first, left, right):
            for cut_low, cut_high in spans(second, left, right):
                if cut_high <= low or cut_low >= high:
                    continue
                if cut_low > low:
                    left_over.append((left, low, right, cut_low))
                low = max(low, cut_high)
                if low >= high:
                    break
            if low < high:
                left_over.append((left, low, right, high))
    return left_over


def grow(rectangle, margin, outline):
    return (max(outline[0], rectangle[0] - margin), max(outline[1], rectangle[1] - margin),
            min(outline[2], rectangle[2] + margin), min(outline[3], rectangle[3] + margin))


def bounding(rectangles):
    return (min(r[0] for r in rectangles), min(r[1] for r in rectangles),
            max(r[2] for r in rectangles), max(r[3] for r in rectangles))


# ROUTED DATABASE
def read_def(path):
    die = None
    banks = []
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and int(words[3]) != SCALE:
                raise Unread(f"{path}: {words[3]} database units per um, expected {SCALE}")
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4 or numbers[:2] != [0, 0]:
                    raise Unread(f"{path}: cannot read the die from: {line.strip()}")
                die = tuple(numbers[2:])
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif section == "components" and words[0] == "-" and words[2] == BANK_MASTER:
                placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
                if not placed:
                    raise Unread(f"{path}: cannot read the placement of {words[1]}")
                banks.append(int(placed.group(1)))
    if die is None:
        raise Unread(f"{path}: no DIEAREA")
    if not banks:
        raise Unread(f"{path}: no {BANK_MASTER} instance")
    return die, min(banks)


# NETLIST
def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    start = re.search(rf"^module\s+{TOP}\s*\(", text, re.M)
    if not start:
        raise Unread(f"{path}: no module {TOP}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in (part.strip() for part in names.split(",")):
            if msb:
                step = 1 if int(lsb) <= int(msb) else -1
                for index in range(int(lsb), int(msb) + step, step):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise Unread(f"{path}: module {TOP} declares no port")
    return ports


# DOCUMENT TABLES
def list_table(path, heading, columns):
    with open(path) as stream:
        lines = stream.read().split("\n")
    for number, line in enumerate(lines[:-1]):
        if line == heading and re.fullmatch(r"[=\-~^]+", lines[number + 1]):
            break
    else:
        raise Unread(f"{path}: no section '{heading}'")
    rows = []
    inside = False
    for line in lines[number + 2:]:
        if line.startswith(".. list-table::"):
            inside = True
        elif not inside or line.startswith("   :") or not line.strip():
            continue
        elif re.match(r"   \* -( |$)", line):
            rows.append([line[6:].strip()])
        elif re.match(r"     -( |$)", line) and rows:
            rows[-1].append(line[6:].strip())
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
        else:
            break
    if not rows or any(len(row) != columns for row in rows):
        raise Unread(f"{path}: the table of '{heading}' does not have {columns} columns in every row")
    return rows[0], rows[1:]


def interface_ports(path):
    header, rows = list_table(path, "Ports", 5)
    if header[:3] != ["port", "dir", "width"]:
        raise Unread(f"{path}: port table header {header}")
    ports = {}
    for row in rows:
        names = re.findall(r"``([^`]+)``", row[0])
        directions = [word.strip() for word in row[1].split(",")]
        widths = [int(word) for word in row[2].split(",")]
        if not (len(names) == len(directions) == len(widths)):
            raise Unread(f"{path}: cannot read the port row {row[:3]}")
        for name, direction, width in zip(names, directions, widths):
            direction = {"in": "input", "out": "output"}[direction]
            for bit in range(width):
                ports[f"{name}[{bit}]" if width > 1 else name] = direction
    return ports


# Each pin cell is a list of clauses joined by ", then ". A clause names ports in double back-quotes
# and may end in a placement: "at the middle", "in chain order" or "west of the bank band".
PLACEMENTS = ("in chain order", "at the middle", "west of the bank band")


def pin_table(path, ports):
    header, rows = list_table(path, "Pins", 3)
    if header != ["edge", "pins", "layer"]:
        raise Unread(f"{path}: pin table header {header}")
    edges = {}
    for edge, cell, layer in rows:
        if edge not in ("west", "north", "south", "east") or not re.fullmatch(r"M\d", layer):
            raise Unread(f"{path}: pin row '{edge}' '{layer}'")
        clauses = []
        for text in cell.split(", then "):
            placements = []
            text = text.strip()
            changed = True
            while changed:
                changed = False
                for phrase in PLACEMENTS:
                    if text.endswith(phrase):
                        placements.append(phrase)
                        text = text[:-len(phrase)].rstrip(" ,")
                        changed = True
            patterns = re.findall(r"``([^`]+)``", text)
            residue = re.sub(r"``[^`]+``", "", text)
            if not patterns or re.sub(r"\band\b|,|\s", "", residue):
                raise Unread(f"{path}: cannot read the pins of the {edge} edge: '{cell}'")
            names = []
            chained = []
            for pattern in patterns:
                if pattern.endswith("[k]"):
                    bits = sorted((bit_key(name)[1], name) for name in port_match(pattern[:-3] + "[*]", ports))
                    chained.append([name for _, name in bits])
                else:
                    found = port_match(pattern, ports) or port_match(pattern + "[*]", ports)
                    if not found:
                        raise Unread(f"{path}: '{pattern}' of the {edge} edge names no port")
                    names.extend(sorted(found, key=bit_key))
            if chained:
                if len({len(group) for group in chained}) != 1:
                    raise Unread(f"{path}: the chained ports of the {edge} edge differ in width")
                names.extend(name for step in zip(*chained) for name in step)
            clauses.append((names, placements))
        edges[edge] = (layer, clauses)
    return edges


# ALLOWED PORTS
def allowed_ports(path):
    with open(path, "rb") as stream:
        configuration = tomllib.load(stream)
    allowed = {}
    for entry in configuration.get("allow", []):
        allowed.setdefault(entry["what"], set()).update(entry["names"])
    if not {"unread_input", "constant_output"} <= set(allowed):
        raise Unread(f"{path}: no [[allow]] lists of unread inputs and constant outputs")
    modes = [mode["name"] for mode in configuration.get("mode", [])]
    if not modes:
        raise Unread(f"{path}: no [[mode]]")
    return allowed["unread_input"], allowed["constant_output"], modes


# ABSTRACT
def read_lef(path):
    macro = {"pins": {}, "obstructions": {}}
    with open(path) as stream:
        lines = stream.read().split("\n")
    pin = None
    section = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if section is None:
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE") or words == ["END", "UNITS"]:
                if key == "DATABASE" and int(words[2]) != SCALE:
                    raise Unread(f"{path}:{number}: {words[2]} database units per um")
                continue
            if key == "MACRO":
                macro["name"] = words[1]
                section = "macro"
                continue
            if words == ["END", "LIBRARY"]:
                continue
        elif section == "macro":
            if key in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                continue
            if key == "ORIGIN" and words[1:3] == ["0", "0"]:
                continue
            if key == "SIZE" and words[2] == "BY":
                macro["size"] = (to_units(words[1]), to_units(words[3]))
                continue
            if key == "PIN":
                pin = {"shapes": [], "direction": None, "use": None}
                macro["pins"][words[1]] = pin
                pin_name = words[1]
                section = "pin"
                continue
            if key == "OBS":
                section = "obs"
                continue
            if words[:2] == ["END", macro["name"]]:
                section = "done"
                continue
        elif section == "pin":
            if key == "DIRECTION":
                pin["direction"] = words[1]
                continue
            if key == "USE":
                pin["use"] = words[1]
                continue
            if key in ("PORT", "SHAPE") or words == ["END"]:
                continue
            if key == "LAYER":
                layer = words[1]
                continue
            if key == "RECT" and len(words) == 6:
                pin["shapes"].append((layer, tuple(to_units(word) for word in words[1:5])))
                continue
            if words == ["END", pin_name]:
                section = "macro"
                continue
        elif section == "obs":
            if key == "LAYER":
                layer = words[1]
                continue
            if key == "RECT" and len(words) == 6:
                macro["obstructions"].setdefault(layer, []).append(tuple(to_units(word) for word in words[1:5]))
                continue
            if words == ["END"]:
                section = "macro"
                continue
        elif section == "done" and words == ["END", "LIBRARY"]:
            continue
        raise Unread(f"{path}:{number}: unread line: {line.strip()}")
    if section != "done" or "size" not in macro:
        raise Unread(f"{path}: no complete MACRO with a SIZE")
    return macro


def pin_side(rectangle, outline):
    sides = []
    if rectangle[0] == 0:
        sides.append("west")
    if rectangle[2] == outline[2]:
        sides.append("east")
    if rectangle[1] == 0:
        sides.append("south")
    if rectangle[3] == outline[3]:
        sides.append("north")
    return sides


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"\\]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = []
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    with open(path) as stream:
        text = stream.read()
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Unread(f"{path}:{line}: unreadable text")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()

    def word(token):
        return token[1:-1] if token.startswith('"') else token

    index = 0

    def statement(parent):
        nonlocal index
        name, line = tokens[index]
        following = tokens[index + 1][0]
        if following == ":":
            value = tokens[index + 2][0]
            if tokens[index + 3][0] != ";":
                raise Unread(f"{path}:{line}: attribute '{name}' is not closed by a semicolon")
            parent.attributes[name] = word(value)
            index += 4
        elif following == "(":
            index += 2
            arguments = []
            while tokens[index][0] != ")":
                if tokens[index][0] != ",":
                    arguments.append(word(tokens[index][0]))
                index += 1
            index += 1
            if tokens[index][0] == "{":
                index += 1
                group = Group(name, arguments)
                while tokens[index][0] != "}":
                    statement(group)
                index += 1
                parent.groups.append(group)
            elif tokens[index][0] == ";":
                parent.complex.append((name, arguments))
                index += 1
            else:
                raise Unread(f"{path}:{line}: '{name}(...)' is followed by '{tokens[index][0]}'")
        else:
            raise Unread(f"{path}:{line}: cannot read '{name} {following}'")

    root = Group("file", [])
    try:
        while index < len(tokens):
            statement(root)
    except IndexError:
        raise Unread(f"{path}: the file ends inside a group")
    libraries = root.children("library")
    if len(libraries) != 1 or root.attributes or root.complex or len(root.groups) != 1:
        raise Unread(f"{path}: expected one library group and nothing else")
    return libraries[0]


def liberty_pins(cell):
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.arguments[0]] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            pins[pin.arguments[0]] = pin
    return pins


def table_values(group):
    values = []
    for name, arguments in group.complex:
        if name == "values":
            values.extend(float(number) for argument in arguments for number in argument.split(","))
    return values


def arcs(pin):
    found = {}
    for timing in pin.children("timing"):
        key = (timing.attributes.get("related_pin"), timing.attributes.get("timing_type"))
        tables = {group.kind: table_values(group) for group in timing.groups}
        found[key] = tables
    return found


# HAND-OFF AND BLOCK CONSTRAINTS
SDC_COMMANDS = {
    "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay",
    "set_output_delay", "set_load", "set_driving_cell", "set_input_transition", "set_case_analysis",
    "set_timing_derate", "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
    "set_disable_timing", "set_max_transition", "set_max_capacitance", "set_max_fanout",
}


def port_list(text, variables, ports, path, line):
    text = text.strip()
    if text.startswith("$"):
        if text[1:] not in variables:
            raise Unread(f"{path}:{line}: unknown variable {text}")
        return variables[text[1:]]
    match = re.fullmatch(r"\[get_ports\s+(?:\{([^}]*)\}|(\S+))\]", text)
    if not match:
        raise Unread(f"{path}:{line}: cannot read the ports '{text}'")
    names = []
    for pattern in (match.group(1) or match.group(2)).split():
        found = port_match(pattern, ports)
        if not found:
            raise Unread(f"{path}:{line}: '{pattern}' matches no port")
        names.extend(found)
    return names


def read_constraints(path, ports, handoff):
    delays = {}
    clocks = {}
    variables = {}
    commands = 0
    with open(path) as stream:
        lines = stream.read().replace("\\\n", " ").split("\n")
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if handoff and command not in SDC_COMMANDS:
            raise Unread(f"{path}:{number}: '{command}' is no SDC command: {line}")
        if "-reference_pin" in line and handoff:
            raise Unread(f"{path}:{number}: a reference pin is left: {line}")
        variable = re.fullmatch(r"set\s+(\w+)\s+(\[get_ports\s.*\])", line)
        if variable:
            variables[variable.group(1)] = port_list(variable.group(2), variables, ports, path, number)
            continue
        if command == "create_clock":
            name = re.search(r"-name\s+(\S+)", line)
            period = re.search(r"-period\s+(\S+)", line)
            if not name or not period:
                raise Unread(f"{path}:{number}: cannot read the clock: {line}")
            clocks[name.group(1)] = float(period.group(1))
        elif command in ("set_input_delay", "set_output_delay"):
            match = re.fullmatch(r"(\S+)\s+(.*?)\s*(\$\w+|\[get_ports\s+(?:\{[^}]*\}|\S+)\])", line)
            if not match:
                raise Unread(f"{path}:{number}: cannot read the port delay: {line}")
            clock = re.search(r"-clock\s+(?:\[get_clocks\s+\{?(\w+)\}?\]|(\w+))", match.group(2))
            bounds = [bound for bound in ("min", "max") if re.search(rf"-{bound}\b", match.group(2))] or ["min", "max"]
            for port in port_list(match.group(3), variables, ports, path, number):
                for bound in bounds:
                    delays[(port, command, bound)] = clock and (clock.group(1) or clock.group(2))
            commands += 1
    return delays, clocks, commands


# TOOLS
def tool_output(command, script):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as stream:
        stream.write(script)
    try:
        done = subprocess.run(command + [stream.name], capture_output=True, text=True, timeout=TOOL_TIMEOUT)
    finally:
        os.unlink(stream.name)
    return done.returncode, done.stdout + done.stderr


def complaints(text):
    return [line for line in text.split("\n") if re.search(r"warning|error", line, re.I)]


# ITEMS
def check_files(views, require_shift, modes, require_spares):
    expected = [f"{TOP}.lef", f"{TOP}.v", f"{TOP}.gds"]
    expected += [f"{TOP}_{corner}.spef" for corner in CORNERS]
    expected += [f"{TOP}_{mode}_{corner}.sdc" for mode in modes for corner in CORNERS]
    expected += [f"{TOP}_{corner}.lib" for corner in CORNERS]
    if require_shift:
        expected += [f"{TOP}_{mode}_{corner}.lib" for mode in modes[1:] for corner in CORNERS]
    if require_spares or os.path.exists(os.path.join(views, f"{TOP}_spares.tsv")):
        expected.append(f"{TOP}_spares.tsv")
    present = sorted(os.listdir(views))
    libraries = [name for name in present if name.endswith(".lib")]
    pattern = re.compile(rf"^{TOP}(?:_({'|'.join(modes)}))?_({'|'.join(CORNERS)})\.lib$")
    missing = [name for name in expected if name not in present]
    unknown = [name for name in present if name not in expected and not pattern.match(name)]
    figures = f"{len(present)} files, Liberty views {', '.join(libraries) or 'none'}"
    if missing:
        figures += f", missing {', '.join(missing)}"
    if unknown:
        figures += f", not a view: {', '.join(unknown)}"
    return not missing and not unknown, figures


SPARE_COLUMNS = ["instance", "master", "type", "vt", "x_um", "y_um", "group", "kind", "clock", "gate", "net"]


def check_spares(path, def_path):
    """The spare map lists exactly the spare cells of the final DEF, each with its master"""
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split("\t") != SPARE_COLUMNS:
        raise Unread(f"{path}: the header is not {' '.join(SPARE_COLUMNS)}")
    listed = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(SPARE_COLUMNS) or fields[7] not in ("gate", "flop", "tie"):
            raise Unread(f"{path} line {number}: {line!r}")
        listed[fields[0]] = fields[1]
    placed = {}
    section = False
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                section = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif section and len(words) > 2 and words[0] == "-" and words[1].startswith("spare_"):
                placed[words[1]] = words[2]
    wrong = sorted(name for name in set(listed) | set(placed) if listed.get(name) != placed.get(name))
    figures = f"{len(listed)} spares listed, {len(placed)} in the DEF"
    if wrong:
        figures += ", differing: " + ", ".join(f"{name} ({listed.get(name, 'unlisted')} against "
                                               f"{placed.get(name, 'not placed')})" for name in wrong[:5])
    return bool(listed) and not wrong, figures


def check_die(lef, die, spec_path):
    _, rows = list_table(spec_path, "Outline", 2)
    stated = [row[1] for row in rows if row[0] == "die"]
    if len(stated) != 1:
        raise Unread(f"{spec_path}: no single 'die' row in the outline table")
    numbers = re.fullmatch(r"([0-9.]+) x ([0-9.]+) um", stated[0])
    if not numbers:
        raise Unread(f"{spec_path}: cannot read the die '{stated[0]}'")
    specified = (to_units(numbers.group(1)), to_units(numbers.group(2)))
    size = lef["size"]
    figures = (f"LEF {microns(size[0])} x {microns(size[1])} um, final DEF {microns(die[0])} x {microns(die[1])} um, "
               f"specification {microns(specified[0])} x {microns(specified[1])} um")
    return size == die == specified, figures


def check_netlist(ports, documented):
    wrong = sorted(name for name in set(ports) | set(documented) if ports.get(name) != documented.get(name))
    inputs = sum(direction == "input" for direction in ports.values())
    figures = f"{len(ports)} ports ({inputs} inputs, {len(ports) - inputs} outputs)"
    if wrong:
        figures += f", differ from the interface table: {', '.join(wrong[:8])}"
    return not wrong, figures + (" as in the interface table" if not wrong else "")


def check_lef_pins(lef, ports):
    pins = lef["pins"]
    signals = {name: pin for name, pin in pins.items() if name not in SUPPLIES}
    wrong = []
    for name in sorted(set(signals) | set(ports)):
        if name not in signals or name not in ports:
            wrong.append(f"{name} {'not in the netlist' if name in signals else 'not in the LEF'}")
        elif signals[name]["direction"] != ports[name].upper() or signals[name]["use"] != "SIGNAL":
            wrong.append(f"{name} {signals[name]['direction']} {signals[name]['use']}, netlist {ports[name]}")
    figures = f"{len(signals)} signal pins against {len(ports)} netlist ports"
    if wrong:
        figures += f", {len(wrong)} differ: {', '.join(wrong[:8])}"
    return not wrong, figures


def check_pin_edges(lef, edges, ports):
    outline = (0, 0) + lef["size"]
    pins = lef["pins"]
    wrong = []
    counts = []
    assigned = {}
    for edge, (layer, clauses) in edges.items():
        names = [name for clause, _ in clauses for name in clause]
        for name in names:
            if name in assigned:
                wrong.append(f"{name} on both {assigned[name]} and {edge}")
            assigned[name] = edge
            shapes = pins.get(name, {"shapes": []})["shapes"]
            if len(shapes) != 1:
                wrong.append(f"{name} has {len(shapes)} shapes")
                continue
            shape_layer, rectangle = shapes[0]
            sides = pin_side(rectangle, outline)
            inside = outline[0] <= rectangle[0] < rectangle[2] <= outline[2] and outline[1] <= rectangle[1] < rectangle[3] <= outline[3]
            if shape_layer != layer or sides != [edge] or not inside:
                wrong.append(f"{name} on {shape_layer} at {'/'.join(sides) or 'no edge'}")
        counts.append(f"{edge} {len(names)} on {layer}")
    unplaced = sorted(set(ports) - set(assigned), key=bit_key)
    if unplaced:
        wrong.append(f"not in the pin table: {', '.join(unplaced[:8])}")
    figures = ", ".join(counts)
    if wrong:
        figures += f", {len(wrong)} wrong: {'; '.join(wrong[:6])}"
    return not wrong, figures


def pin_centre(lef, name):
    rectangle = lef["pins"][name]["shapes"][0][1]
    return (rectangle[0] + rectangle[2]) / 2, (rectangle[1] + rectangle[3]) / 2


def check_pin_placement(lef, edges, bank_x):
    width, height = lef["size"]
    figures = []
    wrong = []
    for edge, (layer, clauses) in edges.items():
        along = 1 if edge in ("west", "east") else 0
        length = height if along else width
        row = [name for clause, _ in clauses for name in clause]
        for names, placements in clauses:
            if "at the middle" in placements:
                offsets = [pin_centre(lef, name)[along] - length / 2 for name in names]
                worst = max(abs(offset) for offset in offsets)
                figures.append(f"{edge} {', '.join(names)} at {', '.join(f'{o / SCALE:+.3f}' for o in offsets)} um from the middle")
                if worst > MIDDLE_TOLERANCE * length:
                    wrong.append(f"{edge} pins {worst / SCALE:.3f} um from the middle")
            if "west of the bank band" in placements:
                east = max(lef["pins"][name]["shapes"][0][1][2] for name in names)
                figures.append(f"{edge} {len(names)} pins end {microns(east)} um, bank band from {microns(bank_x)} um")
                if east >= bank_x:
                    wrong.append(f"{edge} pins reach {microns(east)} um, east of the bank band at {microns(bank_x)} um")
            if "in chain order" in placements:
                placed = sorted(row, key=lambda name: pin_centre(lef, name)[along])
                figures.append(f"{edge} {len(row)} pins {'in' if placed == row else 'NOT in'} order {row[0]} ... {row[-1]}")
                if placed != row:
                    wrong.append(f"{edge} order is {', '.join(placed[:6])} ...")
    if not figures:
        raise Unread("the pin table places no pin")
    return not wrong, "; ".join(figures + wrong)


def check_supply_pins(lef):
    figures = []
    passed = True
    for name, (use, _) in SUPPLIES.items():
        pin = lef["pins"].get(name)
        if pin is None:
            figures.append(f"{name} missing")
            passed = False
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        good = pin["use"] == use and layers == [SUPPLY_LAYER] and pin["direction"] == "INOUT"
        passed = passed and good
        figures.append(f"{name} USE {pin['use']} {pin['direction']}, {len(pin['shapes'])} shapes on {', '.join(layers) or 'no layer'}")
    return passed, ", ".join(figures)


def check_obstructions(lef):
    outline = (0, 0) + lef["size"]
    obstructions = lef["obstructions"]
    figures = []
    wrong = []
    for layer in ROUTING:
        boxes = obstructions.get(layer, [])
        pins = [rectangle for pin in lef["pins"].values() for shape_layer, rectangle in pin["shapes"] if shape_layer == layer]
        if layer not in COVERED:
            if boxes or pins:
                wrong.append(f"{layer} has {len(boxes)} obstructions and {len(pins)} pin shapes")
            continue
        if not boxes:
            wrong.append(f"{layer} has no obstruction")
            continue
        outside = difference(boxes, [outline])
        free = difference([outline], boxes)
        reach = [grow(rectangle, OPENING_REACH, outline) for rectangle in pins]
        stray = difference(free, reach)
        blocked = [rectangle for rectangle in pins if difference([grow(rectangle, CLEARANCE, outline)], free)]
        figures.append(f"{layer} {' '.join(microns(value) for value in bounding(boxes))} with {len(pins)} pin openings")
        if outside:
            wrong.append(f"{layer} obstruction outside the outline")
        if stray:
            left_open = bounding(stray)
            wrong.append(f"{layer} open away from pins in {' '.join(microns(value) for value in left_open)}")
        if blocked:
            wrong.append(f"{layer} {len(blocked)} pins without {microns(CLEARANCE)} um clear")
    others = sorted(set(obstructions) - set(ROUTING))
    figures.append(f"also {', '.join(others)}" if others else "no other layer")
    return not wrong, "; ".join(wrong + figures)


def check_tools(path):
    figures = []
    passed = True
    code, text = tool_output(["sta", "-no_init", "-no_splash", "-exit"], f"read_liberty {path}\n")
    found = complaints(text)
    passed = passed and code == 0 and not found
    figures.append(f"OpenSTA exit {code}, {len(found)} warnings or errors{': ' + found[0] if found else ''}")
    code, text = tool_output(["yosys", "-q", "-s"], f"read_liberty -lib {path}\n")
    found = complaints(text)
    passed = passed and code == 0 and not found
    figures.append(f"Yosys exit {code}, {len(found)} warnings or errors{': ' + found[0] if found else ''}")
    return passed, ", ".join(figures)


def library_cell(library, path):
    cells = library.children("cell")
    if len(cells) != 1 or cells[0].arguments != [TOP]:
        raise Unread(f"{path}: expected the one cell {TOP}")
    return cells[0]


def check_liberty_header(library, path, outline):
    cell = library_cell(library, path)
    supplies = {arguments[0]: float(arguments[1]) for name, arguments in library.complex if name == "voltage_map"}
    nominal = float(library.attributes.get("nom_voltage", "nan"))
    area = float(cell.attributes.get("area", "nan"))
    expected = outline[2] * outline[3] / SCALE ** 2
    stem = os.path.basename(path)[:-4]
    passed = (library.arguments == [stem] and set(supplies) == set(SUPPLIES) and supplies.get("VDD") == nominal
              and supplies.get("VSS") == 0.0 and abs(area - expected) <= AREA_TOLERANCE)
    return passed, (f"library {library.arguments[0]}, voltage_map {supplies}, nom_voltage {nominal}, "
                    f"area {area} um2 against the outline {expected:.4f} um2")


def check_liberty_supplies(library, path):
    cell = library_cell(library, path)
    pins = liberty_pins(cell)
    figures = []
    passed = True
    for name, (_, kind) in SUPPLIES.items():
        groups = [group for group in cell.children("pg_pin") if group.arguments == [name]]
        if len(groups) != 1:
            figures.append(f"pg_pin {name} missing")
            passed = False
            continue
        attributes = groups[0].attributes
        good = attributes.get("pg_type") == kind and attributes.get("voltage_name") == name
        passed = passed and good
        figures.append(f"pg_pin {name} {attributes.get('pg_type')} {attributes.get('voltage_name')}")
    plain = [name for name in SUPPLIES if name in pins]
    unrelated = [name for name, pin in pins.items()
                 if pin.attributes.get("related_power_pin") != "VDD" or pin.attributes.get("related_ground_pin") != "VSS"]
    if plain:
        figures.append(f"plain pins {', '.join(plain)}")
    figures.append(f"{len(pins) - len(unrelated)} of {len(pins)} signal pins related to VDD and VSS")
    return passed and not plain and not unrelated, ", ".join(figures)


def check_liberty_pins(library, path, ports):
    pins = liberty_pins(library_cell(library, path))
    wrong = sorted(name for name in set(pins) | set(ports)
                   if name not in pins or pins[name].attributes.get("direction") != ports.get(name))
    clocks = sorted(name for name, pin in pins.items() if pin.attributes.get("clock") == "true")
    passed = not wrong and clocks == ["aclk", "clk"]
    figures = f"{len(pins)} signal pins against {len(ports)} netlist ports, clock pins {', '.join(clocks) or 'none'}"
    if wrong:
        figures += f", {len(wrong)} differ: {', '.join(wrong[:8])}"
    return passed, figures


def check_liberty_arcs(library, path, ports, block, handoff_path, allowed):
    pins = liberty_pins(library_cell(library, path))
    unread, constant = allowed
    handoff, _, _ = read_constraints(handoff_path, ports, handoff=True)
    timed = {}
    for key in block:
        if key not in handoff:
            raise Unread(f"{handoff_path}: no clock for {key[0]} {key[1]} -{key[2]}")
        timed.setdefault(key[0], set()).add(handoff[key])
    missing = []
    counts = {"setup and hold": 0, "clock to output": 0, "allowed": 0}
    for port in sorted(timed, key=bit_key):
        found = arcs(pins[port]) if port in pins else {}
        if port in unread or port in constant:
            counts["allowed"] += 1
            continue
        for clock in timed[port]:
            if ports[port] == "input":
                needed = [(clock, "setup_rising"), (clock, "hold_rising")]
            else:
                needed = [(clock, "rising_edge")]
            absent = [kind for kind in needed if kind not in found]
            if absent:
                missing.append(f"{port} {'/'.join(kind for _, kind in absent)} on {clock}")
        counts["setup and hold" if ports[port] == "input" else "clock to output"] += 1
    untimed = sorted(set(ports) - set(timed) - {"clk", "aclk"}, key=bit_key)
    figures = (f"{counts['setup and hold']} inputs checked for setup and hold on their clock, {counts['clock to output']} outputs "
               f"for a clock-to-output arc, {counts['allowed']} allowed unread or constant, "
               f"not timed in the mode: {', '.join(untimed) or 'none'}")
    if missing:
        figures += f", {len(missing)} missing: {', '.join(missing[:6])}"
    return not missing, figures


# Only delays are compared: a setup or hold constraint is a difference of two delays and can move
# either way between corners.
DELAY_ARCS = ("rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path", "combinational")
DELAY_TABLES = ("cell_rise", "cell_fall")


def check_corners(slow, fast, slow_path, fast_path):
    slow_pins = liberty_pins(library_cell(slow, slow_path))
    fast_pins = liberty_pins(library_cell(fast, fast_path))
    compared = 0
    slower = []
    unmatched = []
    for name, pin in slow_pins.items():
        slow_arcs = arcs(pin)
        fast_arcs = arcs(fast_pins[name]) if name in fast_pins else {}
        for key, tables in slow_arcs.items():
            if key[1] not in DELAY_ARCS:
                continue
            if key not in fast_arcs:
                unmatched.append(f"{name} {key[1]}")
                continue
            for table in DELAY_TABLES:
                slow_values = tables.get(table, [])
                fast_values = fast_arcs[key].get(table, [])
                if len(slow_values) != len(fast_values) or not slow_values:
                    unmatched.append(f"{name} {key[1]} {table}")
                    continue
                compared += 1
                if any(f >= s for s, f in zip(slow_values, fast_values)):
                    slower.append(f"{name} {key[1]} {table}")
    figures = f"{compared} delay tables compared, {len(slower)} not faster at FF, {len(unmatched)} without a match"
    if slower or unmatched:
        figures += f": {', '.join((slower + unmatched)[:6])}"
    return compared > 0 and not slower and not unmatched, figures


def check_handoff(path, ports, block, block_clocks):
    delays, clocks, commands = read_constraints(path, ports, handoff=True)
    missing = sorted(f"{port} {command} -{bound}" for (port, command, bound) in block if (port, command, bound) not in delays)
    periods = all(abs(clocks.get(name, -1) - period) < 0.001 for name, period in block_clocks.items())
    figures = (f"{commands} port delays on {len({key[0] for key in delays})} ports, clocks "
               f"{', '.join(f'{name} {period:g}' for name, period in sorted(clocks.items()))}, "
               f"{len(block)} delays of the block's SDC, {len(missing)} not handed off")
    if missing:
        figures += f": {', '.join(missing[:6])}"
    return not missing and periods and set(clocks) == set(block_clocks), figures


def check_spefs(views):
    figures = []
    passed = True
    for corner in CORNERS:
        with open(os.path.join(views, f"{TOP}_{corner}.spef")) as stream:
            head = [stream.readline() for _ in range(20)]
        design = [line.strip() for line in head if line.startswith("*DESIGN ")]
        passed = passed and design == [f'*DESIGN "{TOP}"']
        figures.append(f"{corner} {design[0] if design else 'no *DESIGN line'}")
    return passed, ", ".join(figures)


def check_gds(path, die):
    script = (
        "import klayout.db as db, sys\n"
        f"layout = db.Layout(); layout.read({path!r})\n"
        "tops = [cell for cell in layout.top_cells()]\n"
        "box = tops[0].dbbox() if tops else None\n"
        "print('TOPS', ' '.join(cell.name for cell in tops))\n"
        "print('BOX', box.left, box.bottom, box.right, box.top) if box else None\n"
    )
    python = os.environ.get("PYTHON_EXE", "python3")
    done = subprocess.run([python, "-c", script], capture_output=True, text=True, timeout=TOOL_TIMEOUT)
    tops = re.search(r"^TOPS (.*)$", done.stdout, re.M)
    box = re.search(r"^BOX (\S+) (\S+) (\S+) (\S+)$", done.stdout, re.M)
    if done.returncode or not tops or not box:
        raise Unread(f"{path}: KLayout read failed: {(done.stderr or done.stdout).strip()[-200:]}")
    corners = [to_units(value) for value in box.groups()]
    inside = corners[0] >= 0 and corners[1] >= 0 and corners[2] <= die[0] and corners[3] <= die[1]
    return tops.group(1) == TOP and inside, (f"top cells {tops.group(1)}, extent "
                                             f"{' '.join(microns(value) for value in corners)} um within the die")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, for the die and the bank band")
    parser.add_argument("--require-shift", action="store_true", help="the shift-mode Liberty views must be present")
    parser.add_argument("--require-spares", action="store_true", help="the map of the spare cells must be present")
    arguments = parser.parse_args()

    views = arguments.views
    spec = os.path.join(ROOT, "doc", "spec.rst")
    interface = os.path.join(ROOT, "doc", "interface.rst")
    configuration = os.path.join(ROOT, "signoff", f"{TOP}.design.toml")

    def view(name):
        return os.path.join(views, name)

    # Inputs every item needs
    try:
        unread, constant, modes = allowed_ports(configuration)
        die, bank_x = read_def(arguments.def_path)
        ports = read_netlist(view(f"{TOP}.v"))
        lef = read_lef(view(f"{TOP}.lef"))
        edges = pin_table(spec, ports)
    except Exception as error:
        item("inputs", False, f"{type(error).__name__}: {error}")
        print(f"views read-back: {sum(results)} passed, {len(results) - sum(results)} failed")
        return 1
    outline = (0, 0) + lef["size"]

    run_item("files", check_files, views, arguments.require_shift, modes, arguments.require_spares)
    if arguments.require_spares or os.path.exists(view(f"{TOP}_spares.tsv")):
        run_item("spare map", check_spares, view(f"{TOP}_spares.tsv"), arguments.def_path)
    run_item("outline", check_die, lef, die, spec)
    run_item("netlist ports", lambda: check_netlist(ports, interface_ports(interface)))
    run_item("LEF pins", check_lef_pins, lef, ports)
    run_item("LEF pin edges and layers", check_pin_edges, lef, edges, ports)
    run_item("LEF pin placement", check_pin_placement, lef, edges, bank_x)
    run_item("LEF supply pins", check_supply_pins, lef)
    run_item("LEF obstructions", check_obstructions, lef)

    # Block constraints by mode
    block = {}
    for mode in modes:
        try:
            block[mode] = read_constraints(os.path.join(ROOT, "constraints", f"{mode}.sdc"), ports, handoff=False)
        except Exception as error:
            item(f"constraints/{mode}.sdc", False, f"{type(error).__name__}: {error}")

    # Liberty views
    pattern = re.compile(rf"^{TOP}(?:_({'|'.join(modes)}))?_({'|'.join(CORNERS)})\.lib$")
    libraries = {}
    for name in sorted(os.listdir(views)):
        match = pattern.match(name)
        if not match:
            continue
        mode, corner = match.group(1) or modes[0], match.group(2)
        try:
            library = read_liberty(view(name))
        except Exception as error:
            item(f"{name} read", False, f"{type(error).__name__}: {error}")
            continue
        libraries[(mode, corner)] = (library, view(name))
        run_item(f"{name} tools", check_tools, view(name))
        run_item(f"{name} header and area", check_liberty_header, library, view(name), outline)
        run_item(f"{name} supply pins", check_liberty_supplies, library, view(name))
        run_item(f"{name} pins", check_liberty_pins, library, view(name), ports)
        if mode in block:
            run_item(f"{name} arcs ({mode})", check_liberty_arcs, library, view(name), ports, block[mode][0],
                     view(f"{TOP}_{mode}_{corner}.sdc"), (unread, constant))
    for mode in modes:
        if ("SS" in [c for m, c in libraries if m == mode]) != ("FF" in [c for m, c in libraries if m == mode]):
            item(f"Liberty {mode} corners", False, "only one corner present")
        elif (mode, "SS") in libraries:
            slow, slow_path = libraries[(mode, "SS")]
            fast, fast_path = libraries[(mode, "FF")]
            run_item(f"Liberty {mode} FF faster than SS", check_corners, slow, fast, slow_path, fast_path)

    # Hand-off constraints
    for mode in modes:
        for corner in CORNERS:
            name = f"{TOP}_{mode}_{corner}.sdc"
            if mode in block:
                run_item(name, check_handoff, view(name), ports, block[mode][0], block[mode][1])

    run_item("SPEF", check_spefs, views)
    run_item("GDS", check_gds, view(f"{TOP}.gds"), die)

    failed = len(results) - sum(results)
    print(f"views read-back: {sum(results)} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
