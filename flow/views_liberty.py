#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys


def fail(path, message):
    sys.exit(f"views_liberty.py: {path}: {message}")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


# CORNER SUPPLIES
# Taken from the standard-cell Liberty that the view was written with, whose nominal voltage the
# view repeats.
def corner_supplies(path):
    text = read_text(path)
    supplies = dict(re.findall(r"^\s*voltage_map\s*\(\s*(\w+)\s*,\s*([-+0-9.eE]+)\s*\)\s*;", text, re.M))
    nominal = re.findall(r"^\s*nom_voltage\s*:\s*([-+0-9.eE]+)\s*;", text, re.M)
    if "VDD" not in supplies or "VSS" not in supplies:
        fail(path, "no voltage_map for VDD and VSS")
    if len(nominal) != 1 or float(nominal[0]) != float(supplies["VDD"]):
        fail(path, f"nom_voltage {nominal} does not match voltage_map VDD {supplies['VDD']}")
    return supplies["VDD"], supplies["VSS"]


# OUTLINE AREA
def outline_area(path):
    sizes = re.findall(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", read_text(path), re.M)
    if len(sizes) != 1:
        fail(path, f"expected one SIZE statement, found {len(sizes)}")
    width, height = (float(value) for value in sizes[0])
    return width * height, width, height


def matching_brace(path, lines, first):
    depth = 0
    for number in range(first, len(lines)):
        depth += lines[number].count("{") - lines[number].count("}")
        if depth == 0:
            return number
    fail(path, f"group opened on line {first + 1} is never closed")


# ARC ORDER
# The timing-model writer lists a pin's arcs to the two clocks in no fixed order, so the arcs of
# each pin are sorted, and a rebuilt view equals the committed one line by line.
def sort_arcs(path, lines):
    pin = re.compile(r'^\s*pin\s*\(\s*"?[^")]+"?\s*\)\s*\{\s*$')
    timing = re.compile(r"^\s*timing\s*\(\s*\)\s*\{\s*$")
    result = []
    number = 0
    while number < len(lines):
        if not pin.match(lines[number]):
            result.append(lines[number])
            number += 1
            continue
        last = matching_brace(path, lines, number)
        body = []
        arcs = []
        first_arc = None
        inner = number + 1
        while inner < last:
            if timing.match(lines[inner]):
                end = matching_brace(path, lines, inner)
                if first_arc is None:
                    first_arc = len(body)
                arcs.append(lines[inner:end + 1])
                inner = end + 1
            else:
                body.append(lines[inner])
                inner += 1
        if arcs:
            arcs.sort(key=lambda arc: "\n".join(line.strip() for line in arc))
            body[first_arc:first_arc] = [line for arc in arcs for line in arc]
        result.append(lines[number])
        result.extend(body)
        result.append(lines[last])
        number = last + 1
    return result


def only(path, pattern, lines, what):
    found = [number for number, line in enumerate(lines) if re.match(pattern, line)]
    if len(found) != 1:
        fail(path, f"expected exactly one {what}, found {len(found)}")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", help="view written by write_timing_model")
    parser.add_argument("--lef", required=True, help="abstract of the block, for its outline")
    parser.add_argument("--cells", required=True, help="standard-cell Liberty of the view's corner")
    parser.add_argument("--output", help="result, by default the view itself")
    arguments = parser.parse_args()
    path = arguments.liberty

    vdd, vss = corner_supplies(arguments.cells)
    area, width, height = outline_area(arguments.lef)
    lines = read_text(path).split("\n")

    # Expected form
    only(path, r"^library\s*\(", lines, "library group")
    only(path, r"^\s*cell\s*\(", lines, "cell group")
    if any(re.match(r"^\s*(voltage_map|pg_pin)\b", line) for line in lines):
        fail(path, "already has supply definitions")
    nominal = only(path, r"^\s*nom_voltage\s*:", lines, "nom_voltage")
    view_voltage = re.match(r"^\s*nom_voltage\s*:\s*([-+0-9.eE]+)\s*;\s*$", lines[nominal])
    if not view_voltage or float(view_voltage.group(1)) != float(vdd):
        fail(path, f"nom_voltage line '{lines[nominal].strip()}' differs from {vdd} V of {arguments.cells}")

    # Outline as the area
    # write_timing_model gives the placed cell area and leaves out the semicolon.
    line = only(path, r"^\s*area\s*:", lines, "area attribute")
    if not re.match(r"^\s*area\s*:\s*[0-9.eE+-]+\s*;?\s*$", lines[line]):
        fail(path, f"cannot read the area in '{lines[line].strip()}'")
    indent = re.match(r"^\s*", lines[line]).group(0)
    lines[line] = f"{indent}area : {area:.4f};"

    # Supply pins
    supplies = {"VDD": "primary_power", "VSS": "primary_ground"}
    for name, kind in supplies.items():
        first = only(path, rf'^\s*pin\s*\(\s*"?{name}"?\s*\)\s*{{\s*$', lines, f"pin {name}")
        last = matching_brace(path, lines, first)
        body = [line.strip() for line in lines[first + 1:last]]
        if sorted(re.sub(r"\s*:.*", "", line) for line in body) != ["capacitance", "direction"]:
            fail(path, f"pin {name} has more than a direction and a capacitance: {body}")
        indent = re.match(r"^\s*", lines[first]).group(0)
        lines[first:last + 1] = [
            f"{indent}pg_pin ({name}) {{",
            f'{indent}  voltage_name : "{name}";',
            f"{indent}  pg_type : {kind};",
            f"{indent}}}",
        ]

    # Related supplies of the signal pins
    signal = re.compile(r'^(\s*)pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*$')
    result = []
    related = 0
    for line in lines:
        result.append(line)
        match = signal.match(line)
        if match:
            indent = match.group(1) + "  "
            result.append(f'{indent}related_power_pin : "VDD";')
            result.append(f'{indent}related_ground_pin : "VSS";')
            related += 1
    lines = result

    lines = sort_arcs(path, lines)

    # Origin
    line = only(path, r"^\s*comment\s*:", lines, "comment attribute")
    indent = re.match(r"^\s*", lines[line]).group(0)
    lines[line] = (f'{indent}comment : "Generated by flow/views.tcl, flow/views_arcs.py and flow/views_liberty.py '
                   f'from the final database. Edits are lost when the views are built again.";')

    # Library supplies
    nominal = only(path, r"^\s*nom_voltage\s*:", lines, "nom_voltage")
    indent = re.match(r"^\s*", lines[nominal]).group(0)
    lines[nominal + 1:nominal + 1] = [f"{indent}voltage_map (VDD, {vdd});", f"{indent}voltage_map (VSS, {vss});"]

    # Well-formed result
    depth = 0
    for number, line in enumerate(lines):
        depth += line.count("{") - line.count("}")
        if depth < 0:
            fail(path, f"unbalanced braces at line {number + 1} of the result")
        if re.match(r"^\s*\w+\s*:", line) and not line.rstrip().endswith((";", "{", "\\")):
            fail(path, f"attribute without a semicolon at line {number + 1} of the result: {line.strip()}")
    if depth != 0:
        fail(path, "unbalanced braces at the end of the result")

    output = arguments.output or path
    temporary = output + ".tmp"
    with open(temporary, "w") as stream:
        stream.write("\n".join(lines))
    os.replace(temporary, output)
    print(f"{output}: area {area:.4f} um2 ({width:g} x {height:g} um), VDD {vdd} V, VSS {vss} V, "
          f"pg_pin VDD and VSS, related supplies on {related} signal pins")


if __name__ == "__main__":
    main()
