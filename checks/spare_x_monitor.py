#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import CHAIN_CLOCKS, NetlistError, Netlist, output_pins, passes_through  # noqa: E402

KINDS = [
    ("tie", re.compile(r"spare_g\d+_\d+_tie(lo|hi)$")),
    ("tie", re.compile(r"spare_ff\d+_tielo$")),
    ("gate", re.compile(r"spare_g\d+_\d+_[a-z0-9]+$")),
    ("flop", re.compile(r"spare_ff\d+$")),
]
TESTBENCH = "spare_x_tb.dut"


def kind_of(name):
    for kind, pattern in KINDS:
        if pattern.match(name):
            return kind
    return None


def reference(instance, pin):
    """A hierarchical reference to a pin inside the netlist, escaped where needed."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance):
        return f"{TESTBENCH}.{instance}.{pin}"
    return f"{TESTBENCH}.\\{instance} .{pin}"


def probe(kind, label, path):
    return f'    probe("{kind}", "{label}", {path}, when);'


def shift_depth(netlist, outputs, drivers, flop):
    """Shift cycles of clk until a bit from scan_in reaches the flop."""
    depth = 1
    net = netlist.instances[flop][1].get("SI")
    for _ in range(10000):
        if net is None:
            raise NetlistError(f"the scan input before {flop} is open")
        net = netlist.find(net)
        match = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if match and net in netlist.ports:
            chain = int(match.group(1))
            if chain >= len(CHAIN_CLOCKS):
                raise NetlistError(f"{flop} is on {net}, which has no chain clock")
            return depth * (2 if CHAIN_CLOCKS[chain] == "aclk" else 1)
        if net not in drivers:
            raise NetlistError(f"the scan path before {flop} breaks at net {net}")
        name, _pin = drivers[net]
        cell, pins = netlist.instances[name]
        if cell.startswith("SDFH"):
            depth += 1
            net = pins.get("SI")
        elif passes_through(cell):
            net = pins.get("A")
        else:
            raise NetlistError(f"the scan path before {flop} passes through {name} ({cell})")
    raise NetlistError(f"the scan path before {flop} does not end")


def find_spares(netlist, outputs):
    spares = {"gate": [], "tie": [], "flop": [], "link": []}
    problems = []
    missing = sorted({cell for cell, _pins in netlist.instances.values() if cell not in outputs})
    for cell in missing:
        users = [name for name, (used, _pins) in netlist.instances.items() if used == cell]
        problems.append(f"no model for cell {cell} ({len(users)} instances, such as {users[0]})")

    # Loads of the spare flop outputs, drivers of every net
    spare_nets = {}
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if net is not None and pin.split("[")[0] in outputs.get(cell, ()):
                drivers[netlist.find(net)] = (name, pin)
        if kind_of(name) == "flop" and pins.get("QN"):
            spare_nets[netlist.find(pins["QN"])] = name
    loads_of = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if net is None or pin.split("[")[0] in outputs.get(cell, ()):
                continue
            loads_of.setdefault(netlist.find(net), []).append((name, pin))

    # A hold buffer on a spare flop's link is followed to the scan input behind it
    links = {}
    for net, source in spare_nets.items():
        links[source] = []
        queue = [net]
        while queue:
            for name, pin in loads_of.get(queue.pop(), []):
                cell, pins = netlist.instances[name]
                if passes_through(cell) and pin == "A":
                    queue.extend(netlist.find(pins[output]) for output in outputs.get(cell, ()) if pins.get(output))
                else:
                    links[source].append((name, pin))

    for name in sorted(netlist.instances):
        if not name.startswith("spare_"):
            continue
        cell, pins = netlist.instances[name]
        kind = kind_of(name)
        if kind is None:
            problems.append(f"{name} ({cell}) follows no spare naming pattern")
            continue
        if cell not in outputs:
            continue
        cell_outputs = sorted(outputs[cell])
        if kind == "flop":
            if not cell.startswith("SDFH"):
                problems.append(f"{name} is a {cell}, not a scan flop")
                continue
            try:
                depth = shift_depth(netlist, outputs, drivers, name)
            except NetlistError as error:
                problems.append(str(error))
                continue
            spares["flop"].append((name, "QN", depth))
            loads = links.get(name, [])
            if [pin for _load, pin in loads] != ["SI"]:
                problems.append(f"{name} QN drives {', '.join(f'{l}/{p}' for l, p in loads) or 'nothing'}, "
                                "expected the SI of one register")
            for load, pin in loads:
                if pin == "SI":
                    spares["link"].append((load, "SI", depth))
        else:
            if not cell_outputs:
                problems.append(f"the model of {cell} ({name}) has no output")
            for pin in cell_outputs:
                spares[kind].append((name, pin))
    if not any(spares[kind] for kind in ("gate", "tie", "flop")):
        problems.append("no spare cells (spare_*) in the netlist")
    return spares, problems


def monitor(spares):
    flops = spares["flop"] + spares["link"]
    lines = [
        "module spare_x_monitor;",
        "",
        f"  localparam int GATES = {len(spares['gate'])};",
        f"  localparam int TIES  = {len(spares['tie'])};",
        f"  localparam int FLOPS = {len(spares['flop'])};",
        f"  localparam int LINKS = {len(spares['link'])};",
        f"  localparam int FLUSH = {max((depth for _name, _pin, depth in flops), default=0)};  // clk cycles",
        "",
        "  int failures = 0;",
        "  int checked = 0;",
        "",
        "  task automatic probe(string kind, string label, logic value, string when);",
        "    checked++;",
        "    if ($isunknown(value)) begin",
        '      $display("FAIL %s: %s %s is %b", when, kind, label, value);',
        "      failures++;",
        "    end",
        "  endtask",
        "",
        "  // GATE AND TIE OUTPUTS",
        "  task automatic check_cells(string when);",
    ]
    for kind in ("gate", "tie"):
        for name, pin in spares[kind]:
            lines.append(probe(kind, f"{name}.{pin}", reference(name, pin)))
    lines += [
        "  endtask",
        "",
        "  // SPARE FLOPS AND THE SCAN INPUTS THEY DRIVE",
        "  task automatic check_flops(string when);",
    ]
    for kind in ("flop", "link"):
        for name, pin, _depth in spares[kind]:
            lines.append(probe(kind, f"{name}.{pin}", reference(name, pin)))
    lines += [
        "  endtask",
        "",
        "  // SCAN SHIFT",
        "  // A flop is judged once scan_in has had time to reach it, because the registers before it",
        "  // without a reset are unknown until then.",
        "  task automatic check_shift(string when, int shift);",
    ]
    for kind in ("flop", "link"):
        for name, pin, depth in spares[kind]:
            lines.append(f"    if (shift >= {depth})")
            lines.append("  " + probe(kind, f"{name}.{pin}", reference(name, pin)))
    lines += ["  endtask", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+", help="cell and macro models")
    parser.add_argument("--top", default="hampi_cpd")
    parser.add_argument("--out", required=True, help="generated monitor module")
    arguments = parser.parse_args()
    try:
        netlist = Netlist(arguments.netlist, arguments.top)
        spares, problems = find_spares(netlist, output_pins(arguments.models))
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"spare_x_monitor: FAIL: {error}")
        return 1
    for problem in problems:
        print(f"spare_x_monitor: FAIL: {problem}")
    if problems:
        return 1
    Path(arguments.out).write_text(monitor(spares))
    depths = sorted(depth for _name, _pin, depth in spares["flop"])
    print(f"spares: {len(spares['gate'])} gate outputs, {len(spares['tie'])} tie outputs, {len(spares['flop'])} flops, "
          f"reached from scan_in in {depths[0] if depths else 0} to {depths[-1] if depths else 0} clk cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
