#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
TIMING = re.compile(r"^\s*timing\(\)\s*\{\s*$")
CAPACITANCE = re.compile(r"^(\s*)capacitance : ([-\d.]+);\s*$")
DIRECTION = re.compile(r"^\s*direction : (\w+);\s*$")
RELATED = re.compile(r'^\s*related_pin : "([^"]+)";\s*$')
TIMING_TYPE = re.compile(r"^(\s*)timing_type : (\w+);\s*$")
TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\((\w+)\)\s*\{\s*$")
INDEX = re.compile(r'^\s*index_1\("([^"]*)"\);\s*$')
VALUES = re.compile(r'^(\s*)values\("([^"]*)"\);\s*$')
SIDES = {"max": "late", "min": "early"}


class ArcError(Exception):
    pass


def numbers(text):
    return [float(value) for value in text.replace("\\", "").replace('"', "").split(",")]


def read_measured(path):
    measured = {}
    shapes = {"derate": 3, "driver": 4, "capacitance": 4, "clock_tree": 5, "setup": 5, "hold": 5, "clock_to_output": 7}
    for number, line in enumerate(open(path), start=1):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if shapes.get(kind) != len(fields):
            raise ArcError(f"{path}:{number}: cannot read '{line.strip()}'")
        try:
            if kind == "driver":
                key, value = (kind,), tuple(fields[1:])
            elif kind in ("derate", "capacitance"):
                key, value = (kind, fields[1]), tuple(float(field) for field in fields[2:])
            elif kind == "clock_to_output":
                key, value = (kind, *fields[1:5]), (float(fields[5]), float(fields[6]))
            else:
                key, value = (kind, *fields[1:4]), float(fields[4])
        except ValueError:
            raise ArcError(f"{path}:{number}: cannot read '{line.strip()}'")
        if key in measured:
            raise ArcError(f"{path}:{number}: {' '.join(key)} given twice")
        measured[key] = value
    for key in (("derate", "early"), ("derate", "late"), ("driver",)):
        if key not in measured:
            raise ArcError(f"{path}: no {' '.join(key)}")
    return measured


# OPENSTA TABLE LOOKUP
# Linear between the two nearest points of each axis, and extrapolated from the two end points
def axis_position(axis, value):
    if len(axis) == 1:
        return 0, 0.0
    lower = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= value) - 1))
    return lower, (value - axis[lower]) / (axis[lower + 1] - axis[lower])


def lookup_load(index, values, load):
    if len(index) == 1:
        return values[0]
    lower, fraction = axis_position(index, load)
    return values[lower] + fraction * (values[lower + 1] - values[lower])


def lookup_slew_load(index1, index2, rows, slew, load):
    lower1, fraction1 = axis_position(index1, slew)
    lower2, fraction2 = axis_position(index2, load)
    below = rows[lower1][lower2] + fraction2 * (rows[lower1][lower2 + 1] - rows[lower1][lower2])
    above = rows[lower1 + 1][lower2] + fraction2 * (rows[lower1 + 1][lower2 + 1] - rows[lower1 + 1][lower2])
    return below + fraction1 * (above - below)


# TOP DRIVER
# The top times the SDC's driving cell into the lumped load of the view's pin, with an ideal edge at
# its input. As OpenSTA does, the delay is the cell's delay at that load less its delay unloaded.
class Driver:
    def __init__(self, cell, pin, path, derates):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        start = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
        if not start:
            raise ArcError(f"{path}: no cell {cell}")
        body = text[start.end():]
        following = re.search(r"\n\s*cell\s*\(", body)
        if following:
            body = body[:following.start()]
        pin_start = re.search(r"pin\s*\(\s*\"?%s\"?\s*\)" % re.escape(pin), body)
        if not pin_start:
            raise ArcError(f"{path}: {cell} has no pin {pin}")
        self.tables = {}
        for edge in ("rise", "fall"):
            match = re.search(r"cell_%s\s*\(\w+\)\s*\{\s*index_1\s*\(([^)]*)\);\s*index_2\s*\(([^)]*)\);\s*values\s*\(([^)]*)\);" % edge,
                              body[pin_start.end():])
            if not match:
                raise ArcError(f"{path}: {cell}/{pin} has no cell_{edge} table")
            index1, index2 = numbers(match.group(1)), numbers(match.group(2))
            flat = numbers(match.group(3))
            if len(flat) != len(index1) * len(index2):
                raise ArcError(f"{path}: {cell}/{pin} cell_{edge} has {len(flat)} values")
            rows = [flat[row * len(index2):(row + 1) * len(index2)] for row in range(len(index1))]
            self.tables[edge] = (index1, index2, rows)
        self.derates = derates

    def delay(self, edge, load, side):
        index1, index2, rows = self.tables[edge]
        return self.derates[side] * (lookup_slew_load(index1, index2, rows, 0.0, load)
                                     - lookup_slew_load(index1, index2, rows, 0.0, 0.0))


def group_end(lines, start):
    depth = 0
    for number in range(start, len(lines)):
        depth += lines[number].count("{") - lines[number].count("}")
        if depth == 0:
            return number
    raise ArcError(f"timing group at line {start + 1} does not close")


def set_scalar(group, table, value, where):
    for number, line in enumerate(group):
        match = TABLE.match(line)
        if match and match.group(1) == table:
            if match.group(2) != "scalar":
                raise ArcError(f"{where}: {table} is a {match.group(2)} table, not a scalar")
            values = VALUES.match(group[number + 1])
            if not values:
                raise ArcError(f"{where}: {table} has no values line")
            group[number + 1] = f'{values.group(1)}values("{value:.5f}");'
            return
    raise ArcError(f"{where}: no {table}")


def shift_table(group, table, target, load, where):
    for number, line in enumerate(group):
        match = TABLE.match(line)
        if match and match.group(1) == table:
            index = INDEX.match(group[number + 1])
            values = VALUES.match(group[number + 2])
            if not index or not values:
                raise ArcError(f"{where}: {table} has no index_1 and values lines")
            table_values = numbers(values.group(2))
            shift = target - lookup_load(numbers(index.group(1)), table_values, load)
            group[number + 2] = f'{values.group(1)}values("{",".join(f"{value + shift:.5f}" for value in table_values)}");'
            return shift
    raise ArcError(f"{where}: no {table}")


# ARCS FROM THE BLOCK'S TIMING
# write_timing_model leaves out every derate, sees each port with an ideal edge and keeps one
# clock-to-output arc for max and min alike, so a top reads every port better than flat timing.
# The values therefore come from the block's own timing with the SDC's derates and drivers,
# counted from the pin arrival that the top computes with the same SDC:
# - a setup or hold arc is written as it is, since the top derates no check;
# - a clock-to-output arc keeps its load table, shifted to the late arrival at the block's own
#   load, and a second arc shifted to the early arrival serves hold. The top derates both again,
#   so they are written without the derates;
# - every input pin gets the least and most load of its net, as the cell libraries give them.
def rewrite(lines, measured):
    derates = {side: measured[("derate", side)][0] for side in ("early", "late")}
    driver = Driver(*measured[("driver",)], derates)
    loads = {key[1]: tuple(round(value, 4) for value in measured[key]) for key in measured if key[0] == "capacitance"}

    def at_pin(port, edge, delay):
        if port not in loads:
            raise ArcError(f"no load measured for input {port}")
        return driver.delay(edge, loads[port][0 if delay == "min" else 1], SIDES[delay])

    used = set()

    def take(key, where):
        if key not in measured:
            raise ArcError(f"{where}: no measured value for {' '.join(key)}")
        used.add(key)
        return measured[key]

    output = []
    pin = direction = pin_capacitance = None
    shifts = []
    number = 0
    while number < len(lines):
        line = lines[number]
        match = PIN.match(line)
        if match:
            pin, direction, pin_capacitance = match.group(1), None, None
            output.append(line)
            number += 1
            continue
        match = DIRECTION.match(line)
        if match and pin:
            direction = match.group(1)
        match = CAPACITANCE.match(line)
        if match and pin:
            pin_capacitance = float(match.group(2))
            if direction == "input" and pin in loads:
                used.add(("capacitance", pin))
                low, high = loads[pin]
                indent = match.group(1)
                output.extend([f"{indent}capacitance : {high:.4f};",
                               f"{indent}rise_capacitance : {high:.4f};",
                               f"{indent}rise_capacitance_range ({low:.4f}, {high:.4f});",
                               f"{indent}fall_capacitance : {high:.4f};",
                               f"{indent}fall_capacitance_range ({low:.4f}, {high:.4f});"])
                number += 1
                continue
        if not TIMING.match(line):
            output.append(line)
            number += 1
            continue

        end = group_end(lines, number)
        group = lines[number:end + 1]
        number = end + 1
        related = next((RELATED.match(entry).group(1) for entry in group if RELATED.match(entry)), None)
        kind_line = next((entry for entry in group if TIMING_TYPE.match(entry)), None)
        if not kind_line:
            raise ArcError(f"pin {pin}: timing group without timing_type")
        indent, kind = TIMING_TYPE.match(kind_line).groups()
        where = f"pin {pin} {kind} {related or ''}".rstrip()

        if kind == "setup_rising":
            for edge in ("rise", "fall"):
                value = take(("setup", pin, related, edge), where) - at_pin(pin, edge, "max") + at_pin(related, "rise", "min")
                set_scalar(group, f"{edge}_constraint", value, where)
            output.extend(group)
        elif kind == "hold_rising":
            for edge in ("rise", "fall"):
                value = take(("hold", pin, related, edge), where) - at_pin(related, "rise", "max") + at_pin(pin, edge, "min")
                set_scalar(group, f"{edge}_constraint", value, where)
            output.extend(group)
        elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
            delay = kind[:3]
            for edge in ("rise", "fall"):
                value = take(("clock_tree", pin, edge, delay), where) - at_pin(pin, edge, delay)
                set_scalar(group, f"cell_{edge}", value, where)
            output.extend(group)
        elif kind == "rising_edge":
            if pin_capacitance is None:
                raise ArcError(f"{where}: output pin without capacitance")
            early = list(group)
            for edge in ("rise", "fall"):
                for delay, arc in (("max", group), ("min", early)):
                    arrival, external = take(("clock_to_output", pin, related, edge, delay), where)
                    value = (arrival - at_pin(related, "rise", delay)) / derates[SIDES[delay]]
                    shift = shift_table(arc, f"cell_{edge}", value, external + pin_capacitance, where)
                    if delay == "max":
                        shifts.append(shift)
            # OpenSTA merges two groups of the same pins and type unless their conditions differ. With
            # the condition it takes the larger arc for max and the smaller for min, as tools that
            # read min_delay_flag do.
            position = early.index(kind_line) + 1
            early[position:position] = [f"{indent}min_delay_flag : true;", f'{indent}sdf_cond : "early";']
            output.extend(group)
            output.extend(early)
        else:
            raise ArcError(f"{where}: timing type {kind} is not handled")

    unused = sorted(set(key for key in measured if key[0] not in ("derate", "driver")) - used)
    if unused:
        raise ArcError(f"{len(unused)} measured values have no arc in the model, first: {' '.join(unused[0])}")
    return output, shifts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("measured")
    parser.add_argument("view")
    args = parser.parse_args()
    try:
        measured = read_measured(args.measured)
        lines, shifts = rewrite(open(args.model).read().split("\n"), measured)
    except (ArcError, OSError) as error:
        print(f"views_arcs: {error}", file=sys.stderr)
        return 1
    with open(args.view, "w") as stream:
        stream.write("\n".join(lines))
    counts = {kind: sum(1 for key in measured if key[0] == kind) for kind in ("setup", "hold", "clock_to_output", "capacitance")}
    print(f"views_arcs: {args.view}: {counts['setup']} setup and {counts['hold']} hold values, "
          f"{counts['clock_to_output']} clock-to-output values (late tables shifted {min(shifts, default=0):+.2f} "
          f"to {max(shifts, default=0):+.2f} ps), {counts['capacitance']} input loads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
