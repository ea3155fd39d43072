#!/usr/bin/env python3
"""Fan-in cones of the new and changed registers of a resynthesised netlist, as a patch for the
routed database."""
import argparse
import json
import re
import sys
from collections import deque

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|fakeregfile)")


def fail(message):
    print(f"cones: FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# NETLIST
def load_netlist(path, top):
    design = json.load(open(path))
    module = design["modules"].get(top)
    if module is None:
        fail(f"no module {top} in {path}")
    drivers = {}
    loads = {}
    inputs = {}
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            if port["direction"] == "input":
                inputs[bit] = name if len(port["bits"]) == 1 else f"{name}[{port['bits'].index(bit)}]"
            elif port["direction"] == "output":
                loads.setdefault(bit, []).append(("port", name))
    cells = {}
    for raw, cell in module["cells"].items():
        name = plain(raw)
        directions = cell.get("port_directions")
        if not directions:
            fail(f"cell {name} ({cell['type']}) has no pin directions, read the Liberty first")
        cells[name] = cell
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions[pin] == "output":
                    if bit in drivers:
                        fail(f"net bit {bit} has two drivers")
                    drivers[bit] = (name, pin)
                else:
                    loads.setdefault(bit, []).append((name, pin))
    names = {}
    for raw, net in sorted(module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
        bits = net["bits"]
        offset = net.get("offset", 0)
        for position, bit in enumerate(bits):
            if not isinstance(bit, int) or bit in names:
                continue
            if len(bits) == 1:
                names[bit] = plain(raw)
            else:
                index = offset + (len(bits) - 1 - position if net.get("upto", 0) else position)
                names[bit] = f"{plain(raw)}[{index}]"
    return cells, drivers, loads, inputs, names


def pin_bit(cell, pin):
    bits = cell["connections"].get(pin, [])
    if len(bits) != 1:
        fail(f"pin {pin} is not a single bit")
    return bits[0]


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flattened netlist as Yosys JSON")
    parser.add_argument("database_cells", help="instance<TAB>master of the start database")
    parser.add_argument("patch", help="patch to write, JSON")
    parser.add_argument("--top", default="hampi_cpd")
    parser.add_argument("--changed", action="append", default=[], help="regular expression of changed registers")
    parser.add_argument("--flow-made", action="append", default=[],
                        help="regular expression of start registers that the flow made, such as cloned clock gates")
    parser.add_argument("--start-netlist", help="the start's synthesised netlist, flattened as Yosys JSON: gates of "
                        "units whose netlist is unchanged are taken from the database by name")
    parser.add_argument("--prefix", default="eco_", help="prefix of new combinational cells and nets")
    args = parser.parse_args()

    cells, drivers, loads, inputs, names = load_netlist(args.netlist, args.top)
    start = {}
    for line in open(args.database_cells):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            fail(f"unparsed line in {args.database_cells}: {line!r}")
        start[fields[0].replace("\\", "")] = fields[1]

    # Registers of the new netlist, against those of the start
    sequential = {name for name, cell in cells.items() if SEQUENTIAL.match(cell["type"])}
    new = sorted(name for name in sequential if name not in start)
    changed = sorted(name for name in sequential if name in start
                     and any(re.fullmatch(pattern, name) for pattern in args.changed))
    start_sequential = {name for name, master in start.items() if SEQUENTIAL.match(master)
                        and not any(re.fullmatch(pattern, name) for pattern in args.flow_made)}
    gone = sorted(start_sequential - sequential)
    if gone:
        fail(f"{len(gone)} registers of the start are not in the new netlist, such as {gone[:5]}")
    if not new:
        fail("the new netlist has no new register")
    if len(changed) == 0 and args.changed:
        fail("no register matches the changed patterns")
    for name in new:
        if not cells[name]["type"].startswith("DFF"):
            fail(f"new register {name} is a {cells[name]['type']}, not a plain flop")

    # Units whose gates are the start's: the same cells, masters and nets in both netlists
    unchanged = set()
    if args.start_netlist:
        start_cells, _, _, _, start_names = load_netlist(args.start_netlist, args.top)

        def signatures(netlist_cells, netlist_names):
            units = {}
            for name, cell in netlist_cells.items():
                unit = name.split("/", 1)[0] if "/" in name else ""
                pins = tuple(sorted((pin, tuple(netlist_names.get(bit, str(bit)) for bit in bits))
                                    for pin, bits in cell["connections"].items()))
                units.setdefault(unit, set()).add((name, cell["type"], pins))
            return units

        old_units = signatures(start_cells, start_names)
        new_units = signatures(cells, names)
        unchanged = {unit for unit in new_units if unit and old_units.get(unit) == new_units[unit]}
        changed_units = sorted(unit for unit in new_units if unit and unit not in unchanged)
        print(f"cones: {len(unchanged)} units unchanged, changed: {', '.join(changed_units)}")

    # Cones, back from each D pin to registers, macros, ports and the gates of unchanged units
    cone = {}
    boundary = {}
    for target in new + changed:
        queue = deque([pin_bit(cells[target], "D")])
        seen = set()
        while queue:
            bit = queue.popleft()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            if bit in inputs:
                boundary[bit] = {"port": inputs[bit]}
                continue
            if bit not in drivers:
                fail(f"net {names.get(bit, bit)} has no driver")
            cell_name, pin = drivers[bit]
            if cell_name.split("/", 1)[0] in unchanged and cell_name in start and "/" in cell_name:
                boundary[bit] = {"driver": [cell_name, pin]}
                continue
            if cell_name in sequential:
                if cell_name not in start and cell_name not in new:
                    fail(f"cone reaches {cell_name}, which is neither new nor in the start")
                if cell_name in start:
                    boundary[bit] = {"driver": [cell_name, pin]}
                continue
            cone.setdefault(cell_name, set()).add(target)
            cell = cells[cell_name]
            for input_pin, bits in cell["connections"].items():
                if cell["port_directions"][input_pin] == "input":
                    queue.extend(bits)

    # A cell in several cones belongs to the first group that it feeds
    def group(target):
        match = re.match(r"g_hypothesis\[(\d+)\]\.u_peak/", target)
        if match:
            return f"total_{match.group(1)}"
        if target in new:
            return "regs_total"
        return "read_data"

    def cell_group(name):
        return sorted(group(target) for target in cone[name])[0]

    # Nets of the patch: boundary nets are found in the start by their driver, the rest are new
    def net_ref(bit):
        if isinstance(bit, str):
            fail(f"constant {bit} on a cone pin")
        if bit in boundary:
            return boundary[bit]
        return {"new": prefixed(names.get(bit, 'n' + str(bit)))}

    # The prefix goes on the leaf, after the unit's path, as on cells. A prefix ahead of the path
    # gives names that no reader of the SPEF resolves, since it takes the text before the last
    # separator for an instance (STA-1650 on every new net of the first routed ECO).
    def prefixed(name):
        unit, _, leaf = name.rpartition("/")
        return f"{unit}/{args.prefix}{leaf}" if unit else f"{args.prefix}{leaf}"

    new_cells = []
    for name in sorted(cone):
        cell = cells[name]
        instance = prefixed(name)
        if instance in start:
            fail(f"new cell name {instance} is taken in the start")
        new_cells.append({"name": instance, "source": name, "master": cell["type"], "group": cell_group(name),
                          "pins": {pin: net_ref(bits[0]) for pin, bits in cell["connections"].items()}})
    new_flops = []
    for name in new:
        cell = cells[name]
        clock_bit = pin_bit(cell, "CLK")
        clock_driver = drivers.get(clock_bit)
        if clock_driver is None or not cells[clock_driver[0]]["type"].startswith("ICG"):
            fail(f"new register {name} is not clocked by a clock gate")
        if clock_driver[0] not in start:
            fail(f"clock gate {clock_driver[0]} of {name} is not in the start")
        new_flops.append({"name": name, "master": cell["type"], "clock_gate": clock_driver[0], "group": group(name),
                          "pins": {pin: net_ref(bits[0]) for pin, bits in cell["connections"].items() if pin != "CLK"}})
    changed_flops = [{"name": name, "D": net_ref(pin_bit(cells[name], "D"))} for name in changed]

    # Every new net must have exactly one driver in the patch
    driven = set()
    for item in new_cells + new_flops:
        directions = cells[item.get("source", item["name"])]["port_directions"]
        for pin, ref in item["pins"].items():
            if directions[pin] == "output" and "new" in ref:
                driven.add(ref["new"])
    for item in new_cells + new_flops + changed_flops:
        pins = item.get("pins", {"D": item.get("D")})
        for pin, ref in pins.items():
            if "new" in ref and ref["new"] not in driven:
                fail(f"new net {ref['new']} at {item['name']}/{pin} has no driver in the patch")

    # The patch is read by the ECO script as Tcl lists: one line a cell, its pins as
    # {pin kind value} with kind new, port or driver
    def tcl_word(text):
        if re.search(r"[{}\s]", text):
            fail(f"name {text!r} cannot be written as a Tcl word")
        return "{" + text + "}"

    def tcl_pins(pins):
        words = []
        for pin, ref in sorted(pins.items()):
            kind = next(iter(ref))
            value = " ".join(ref[kind]) if kind == "driver" else ref[kind]
            words.append("{" + " ".join([pin, kind, tcl_word(value) if kind != "driver" else
                                         "{" + " ".join(tcl_word(part) for part in ref[kind]) + "}"]) + "}")
        return "{" + " ".join(words) + "}"

    with open(args.patch, "w") as file:
        file.write(f"# generated by eco/total/cones.py from {args.netlist}\n")
        for item in new_cells:
            file.write(f"lappend patch_cells [list {tcl_word(item['name'])} {item['master']} {item['group']} "
                       f"{tcl_pins(item['pins'])}]\n")
        for item in new_flops:
            file.write(f"lappend patch_flops [list {tcl_word(item['name'])} {item['master']} {item['group']} "
                       f"{tcl_pins(item['pins'])} {tcl_word(item['clock_gate'])}]\n")
        for item in changed_flops:
            file.write(f"lappend patch_changed [list {tcl_word(item['name'])} {tcl_pins({'D': item['D']})}]\n")
    masters = {}
    for item in new_cells:
        masters[item["master"]] = masters.get(item["master"], 0) + 1
    print(f"cones: {len(new)} new registers, {len(changed)} changed, {len(new_cells)} cells in their cones, "
          f"{len(boundary)} boundary nets ({sum(1 for ref in boundary.values() if 'port' in ref)} ports)")
    for master in sorted(masters, key=lambda m: -masters[m])[:12]:
        print(f"  {masters[master]:5d} {master}")


if __name__ == "__main__":
    main()
