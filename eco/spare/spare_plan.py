#!/usr/bin/env python3
"""Spare cell plan of release 1.3: groups of spare gates on a regular pitch, spare scan flops beside
the sinks of clock leaves, each cell on free rows that only fill and decap hold now. Reads the
start database's dump (eco/spare/spare_dump.tcl) and writes the plan that eco/spare/spare_place.tcl
applies, with a report of the figures it was derived from."""
import argparse
import collections
import csv
import math
import re
import sys
from pathlib import Path

DBU = 1000
SITE = 54
ROW = 270

# GROUP MIX
# One row a spare type: master base name and threshold. Types in the order they are laid out, the
# tie cell in the middle so that its net stays short.
GROUP_MIX = [
    ("INV", "INVx1", "R"),
    ("NAND2", "NAND2x1", "R"),
    ("NOR2", "NOR2x1", "R"),
    ("AND2", "AND2x2", "R"),
    ("AO21", "AO21x1", "R"),
    ("OA21", "OA21x2", "R"),
    ("AOI21", "AOI21x1", "R"),
    ("TIELO", "TIELOx1", "R"),
    ("OAI21", "OAI21x1", "R"),
    ("AOI22", "AOI22x1", "R"),
    ("XNOR2", "XNOR2x2", "R"),
    ("MAJ", "MAJx2", "R"),
    ("BUF", "BUFx2", "R"),
    ("INV", "INVx1", "R"),
    ("TIEHI", "TIEHIx1", "R"),
]
# In a group that lies beside a path near the setup floor, these take LVT (the second inverter)
NEAR_FLOOR_LVT = {1: "NAND2", 2: "NOR2", 13: "INV"}

GATE_RADIUS = 20.0
FLOP_RADIUS = 40.0
LATTICE = 18.0
CHANNEL_PITCH = 24.0

CONTROL_UNITS = re.compile(r"^(u_regs|u_sequencer|g_hypothesis\\\[\d\\\]\.u_(peak|offset_accum))/")
DENSE_UNITS = re.compile(r"^(u_regs|u_sequencer|g_hypothesis\\\[\d\\\]\.u_peak)/")
SPARE_FLOP_GATES = re.compile(r"^(free|u_regs/.*|u_sequencer/.*|g_hypothesis\\\[\d\\\]\.u_(peak|offset_accum)/.*)$")


def fail(message):
    print(f"spare plan: FAIL: {message}")
    sys.exit(1)


def rows_of(path):
    try:
        with open(path, newline="") as file:
            return list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def family(master):
    base = re.sub(r"_ASAP7_75t_(SL|L|R)$", "", master)
    return re.sub(r"x[0-9p]+f?$", "", base)


def lef_widths(lef_paths):
    widths = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY", line)
            if match and name:
                widths[name] = round(float(match.group(1)) * DBU)
    return widths


def centre(cell):
    return ((cell["x0"] + cell["x1"]) / 2.0 / DBU, (cell["y0"] + cell["y1"]) / 2.0 / DBU)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Buckets:
    """Points binned on a coarse grid for nearest-point queries"""

    def __init__(self, size=10.0):
        self.size = size
        self.bins = collections.defaultdict(list)

    def add(self, point, item=None):
        self.bins[(int(point[0] // self.size), int(point[1] // self.size))].append((point, item))

    def nearest(self, point, limit=400.0):
        bx, by = int(point[0] // self.size), int(point[1] // self.size)
        best = None
        for ring in range(0, int(limit // self.size) + 2):
            for ix in range(bx - ring, bx + ring + 1):
                for iy in range(by - ring, by + ring + 1):
                    if max(abs(ix - bx), abs(iy - by)) != ring:
                        continue
                    for other, item in self.bins.get((ix, iy), ()):
                        gap = manhattan(point, other)
                        if best is None or gap < best[0]:
                            best = (gap, other, item)
            if best is not None and best[0] <= ring * self.size:
                return best
        return best


class FreeRows:
    """Runs of fill in each row. A cell is placed inside one run, and the fill under it goes."""

    def __init__(self, fill):
        self.fill_by_row = collections.defaultdict(list)
        for cell in fill:
            self.fill_by_row[(cell["y0"], cell["orient"])].append(cell)
        self.runs = collections.defaultdict(list)
        for key, cells in self.fill_by_row.items():
            cells.sort(key=lambda cell: cell["x0"])
            start, end = None, None
            for cell in cells:
                if start is not None and cell["x0"] == end:
                    end = cell["x1"]
                    continue
                if start is not None:
                    self.runs[key].append([start, end])
                start, end = cell["x0"], cell["x1"]
            if start is not None:
                self.runs[key].append([start, end])
        self.row_keys = sorted(self.runs)

    def spans_near(self, point, reach_x, reach_y, width):
        x, y = point[0] * DBU, point[1] * DBU
        found = []
        for key in self.row_keys:
            row_y = key[0] + ROW / 2
            if abs(row_y - y) > reach_y * DBU:
                continue
            for run in self.runs[key]:
                if run[1] - run[0] < width:
                    continue
                nearest_x = min(max(x, run[0] + width / 2), run[1] - width / 2)
                if abs(nearest_x - x) > reach_x * DBU:
                    continue
                found.append((abs(nearest_x - x) + abs(row_y - y), key, run))
        found.sort(key=lambda entry: (entry[0], entry[1], entry[2][0]))
        return found

    def take(self, key, run, x0, width):
        """Takes [x0, x0 + width) out of a run, which must hold it"""
        x1 = x0 + width
        if not (run[0] <= x0 and x1 <= run[1]) or x0 % SITE:
            fail(f"placement at {x0} in row {key} leaves its run {run}")
        runs = self.runs[key]
        index = runs.index(run)
        pieces = [piece for piece in ([run[0], x0], [x1, run[1]]) if piece[1] > piece[0]]
        runs[index:index + 1] = pieces
        return [cell["name"] for cell in self.fill_by_row[key] if cell["x0"] < x1 and cell["x1"] > x0]


def place_cells(free, point, cells, widths, reach_x=10.0, reach_y=4.0):
    """Places cells, in order, in the runs nearest a point, each run filled from the end nearest the
    point. Returns a list of (master, x0, row key) and the fill that goes."""
    placed, removed = [], []
    pending = list(cells)
    saved = {}
    while pending:
        total = sum(widths[master] for master in pending)
        spans = free.spans_near(point, reach_x, reach_y, widths[pending[0]])
        if not spans:
            for key, runs in saved.items():
                free.runs[key] = runs
            return None, None
        # A run that takes all that is left is preferred, else the nearest
        whole = [span for span in spans if span[2][1] - span[2][0] >= total and span[0] <= spans[0][0] + 3.0 * DBU]
        _, key, run = whole[0] if whole else spans[0]
        x = point[0] * DBU
        room = run[1] - run[0]
        fitted = []
        used = 0
        for master in pending:
            if used + widths[master] > room:
                break
            fitted.append(master)
            used += widths[master]
        start = int(round((x - used / 2) / SITE)) * SITE
        start = min(max(start, run[0]), run[1] - used)
        start -= (start - run[0]) % SITE
        saved.setdefault(key, [list(piece) for piece in free.runs[key]])
        removed += free.take(key, run, start, used)
        for master in fitted:
            placed.append((master, start, key))
            start += widths[master]
        pending = pending[len(fitted):]
    return placed, removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("eco_dir", help="folder with the start dump, where the plan is written")
    parser.add_argument("--patch-cells", required=True, help="new cells of release 1.2 (its final_new_cells.tsv)")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the widths")
    args = parser.parse_args()
    eco_dir = Path(args.eco_dir)
    report = []

    def say(line=""):
        report.append(line)
        print(line)

    # START DATABASE
    cells = {}
    for row in rows_of(eco_dir / "start_cells.tsv"):
        for key in ("x0", "y0", "x1", "y1"):
            row[key] = int(row[key])
        row["name"] = row["instance"]
        cells[row["instance"]] = row
    if not cells:
        fail("the start dump lists no cells")
    fill = [cell for cell in cells.values() if cell["type"] == "CORE_SPACER"]
    leaves = {row["net"]: row for row in rows_of(eco_dir / "start_leaves.tsv")}
    registers = {row["register"]: row for row in rows_of(eco_dir / "start_registers.tsv")}
    near_floor = {line.strip().replace("\\", "") for line in open(eco_dir / "start_near_floor.txt") if line.strip()}
    widths = lef_widths(args.lef)

    tree = set()
    for leaf in leaves.values():
        tree.add(leaf["driver"])
    logic = []
    for cell in cells.values():
        if cell["type"] != "CORE" or cell["name"] in tree:
            continue
        if re.match(r"(ICG|TIE)", cell["master"]) or cell["name"].startswith(("clkbuf", "clkload")):
            continue
        logic.append(cell)
    say(f"start: {len(cells)} instances, {len(logic)} logic cells, {len(fill)} fill and decap cells")

    # HISTOGRAMS
    patch = rows_of(args.patch_cells)
    patch_counts = collections.Counter(family(row["master"]) for row in patch)
    control_counts = collections.Counter(family(cell["master"]) for cell in logic
                                         if CONTROL_UNITS.match(cell["name"]))
    say("")
    say(f"{'type':8} {'patch of 1.2':>13} {'control units':>14}")
    for name, _ in (patch_counts + control_counts).most_common(24):
        say(f"{name:8} {patch_counts[name]:13d} {control_counts[name]:14d}")

    # GROUP SITES
    # A diamond lattice, since Manhattan distance is what a fix's wire costs: each site covers a
    # diamond of radius LATTICE, and the diamonds tile the plane with sites at every other point of a
    # square grid of pitch LATTICE. The control units get the points between as well, and each channel
    # beside the bin-sum banks a column of sites.
    macros = [cell for cell in cells.values() if cell["type"] == "BLOCK"]
    bank_west = min(cell["x0"] for cell in macros if "2048x39" in cell["master"]) / DBU
    file_east = max(cell["x1"] for cell in macros if "128x64" in cell["master"]) / DBU
    logic_points = [centre(cell) for cell in logic]
    west_cells = [point for point in logic_points if point[0] < bank_west]
    y_low = min(point[1] for point in west_cells)
    y_high = max(point[1] for point in west_cells)
    x_low = file_east
    control_points = [centre(cell) for cell in logic if DENSE_UNITS.match(cell["name"])
                      and centre(cell)[0] < bank_west]
    xs = sorted(p[0] for p in control_points)
    ys = sorted(p[1] for p in control_points)
    control_box = (xs[len(xs) // 10], ys[len(ys) // 10], bank_west, y_high)
    sites = []
    columns = int(math.ceil((bank_west - x_low) / LATTICE))
    rows = int(math.ceil((y_high - y_low) / LATTICE))
    step_x = (bank_west - x_low) / columns
    step_y = (y_high - y_low) / rows
    for i in range(columns + 1):
        for j in range(rows + 1):
            point = (x_low + i * step_x, y_low + j * step_y)
            inside = control_box[0] <= point[0] <= control_box[2] and control_box[1] <= point[1] <= control_box[3]
            if (i + j) % 2 == 0:
                sites.append(("lattice", point))
            elif inside:
                sites.append(("control", point))
    macro_edges = sorted({(cell["x0"] / DBU, cell["x1"] / DBU) for cell in macros if "2048x39" in cell["master"]})
    channels = []
    for (left_x0, left_x1), (right_x0, right_x1) in zip(macro_edges, macro_edges[1:]):
        if right_x0 - left_x1 > 5.0:
            channels.append((left_x1, right_x0))
    for channel in channels:
        inside = [point for point in logic_points if channel[0] < point[0] < channel[1]]
        if not inside:
            continue
        low, high = min(p[1] for p in inside), max(p[1] for p in inside)
        count = int(math.ceil((high - low) / CHANNEL_PITCH))
        for k in range(count):
            sites.append(("channel", ((channel[0] + channel[1]) / 2, low + (k + 0.5) * (high - low) / count)))
    say("")
    say(f"logic region x {x_low:.1f} to {bank_west:.1f} um, y {y_low:.1f} to {y_high:.1f} um; lattice "
        f"{step_x:.1f} x {step_y:.1f} um, every other point")
    say(f"register unit, sequencer and peak units x {control_box[0]:.1f} to {control_box[2]:.1f}, y "
        f"{control_box[1]:.1f} to {control_box[3]:.1f} um, every point; channels "
        + ", ".join(f"x {a:.1f} to {b:.1f}" for a, b in channels) + f" at {CHANNEL_PITCH:.0f} um")

    # GROUPS
    free = FreeRows(fill)
    group_cells = [f"{master}_ASAP7_75t_{vt}" for _, master, vt in GROUP_MIX]
    for master in group_cells + [f"{m}_ASAP7_75t_L" for _, m, _ in GROUP_MIX]:
        if master not in widths:
            fail(f"no LEF size for {master}")
    plan = []
    removed_fill = []
    groups = []
    near_floor_points = Buckets()
    for cell in logic:
        if cell["name"].replace("\\", "") in near_floor:
            near_floor_points.add(centre(cell))

    def add_group(kind, point):
        index = len(groups)
        near = near_floor_points.nearest(point, limit=LATTICE)
        lvt = near is not None and near[0] <= LATTICE
        masters = []
        for position, (name, master, vt) in enumerate(GROUP_MIX):
            flavour = "L" if lvt and NEAR_FLOOR_LVT.get(position) == name else vt
            masters.append(f"{master}_ASAP7_75t_{flavour}")
        placed, removed = place_cells(free, point, masters, widths)
        if placed is None:
            return False
        group = f"g{index:02d}"
        for position, (master, x0, key) in enumerate(placed):
            name = GROUP_MIX[position][0]
            kind_of = "tie" if name.startswith("TIE") else "gate"
            plan.append({"instance": f"spare_{group}_{position:02d}_{name.lower()}", "master": master,
                         "x": x0, "y": key[0], "orient": key[1], "group": group, "kind": kind_of,
                         "type": name, "clock_net": "-", "scan_from": "-", "scan_to": "-", "scan_enable": "-"})
        removed_fill.extend(removed)
        groups.append((group, kind, point, lvt))
        return True

    for kind, point in sites:
        if not add_group(kind, point):
            say(f"no free rows near {point[0]:.1f}, {point[1]:.1f} for a {kind} group")

    # COVERAGE PATCHES
    # Where the lattice leaves a logic cell further than the radius allows from a spare of some type
    # (corners, cut rows, and the few um that a group's cells spread over), a group goes at the worst
    # cell, until every type is within the radius with half a micron to spare.
    def gate_radius():
        positions = collections.defaultdict(Buckets)
        for row in plan:
            if row["kind"] == "gate":
                positions[row["type"]].add(((row["x"] + widths[row["master"]] / 2) / DBU, (row["y"] + ROW / 2) / DBU))
        worst = (0.0, None, None)
        for name, buckets in sorted(positions.items()):
            for point in logic_points:
                gap = buckets.nearest(point)[0]
                if gap > worst[0]:
                    worst = (gap, point, name)
        return worst

    for attempt in range(40):
        radius, point, name = gate_radius()
        if radius <= GATE_RADIUS - 0.5:
            break
        if not add_group("patch", point):
            fail(f"no free rows near {point[0]:.1f}, {point[1]:.1f} for a patch group")
    radius, point, name = gate_radius()
    if radius > GATE_RADIUS:
        fail(f"{name} radius {radius:.1f} um at {point[0]:.1f}, {point[1]:.1f} after 40 patch groups")
    say(f"groups: {len(groups)} ({', '.join(f'{k} {n}' for k, n in collections.Counter(g[1] for g in groups).items())}),"
        f" {sum(g[3] for g in groups)} beside paths near the setup floor; largest gate radius {radius:.1f} um ({name})"
        f" at {point[0]:.1f}, {point[1]:.1f}")

    # SPARE FLOPS
    # On the gates of the control units and on the free-running leaves of both clocks. Each sits on a
    # scan link between two registers of its leaf, beside them, with a tie cell for D, and no leaf
    # takes more than two. Leaves are taken greedily until the registers' loads lie within the flop
    # radius, with a margin for the free rows that the flop lands in.
    by_gate = collections.defaultdict(list)
    for leaf in leaves.values():
        if SPARE_FLOP_GATES.match(leaf["gate"]):
            by_gate[(leaf["clock"], leaf["gate"])].append(leaf)
    flops = []
    say("")
    say(f"{'clock':5} {'gate':44} {'leaves':>6} {'spares':>6} {'loads':>6} {'radius':>7}")
    for (clock, gate), gate_leaves in sorted(by_gate.items()):
        leaf_of = {}
        for leaf in gate_leaves:
            for sink in leaf["sinks"].split():
                leaf_of[sink] = leaf["net"]
        loads = set()
        for register in leaf_of:
            loads.update(registers[register]["loads"].split())
        load_points = [centre(cells[name]) for name in loads if name in cells and cells[name]["type"] == "CORE"]
        candidates = []
        for register, net in leaf_of.items():
            previous = registers[register]["scan_from"]
            if previous == "-" or previous not in leaf_of:
                continue
            if leaf_of[previous] != net:
                continue
            a, b = centre(cells[previous]), centre(cells[register])
            candidates.append(((a[0] + b[0]) / 2, (a[1] + b[1]) / 2, net, previous, register))
        for register, net in leaf_of.items():
            if not any(c[4] == register for c in candidates) and registers[register]["scan_from"] in leaf_of:
                previous = registers[register]["scan_from"]
                a = centre(cells[previous])
                candidates.append((a[0], a[1], leaf_of[previous], previous, register))
        chosen = []
        per_leaf = collections.Counter()
        used_links = set()

        def worst_of(points):
            if not points:
                return (math.inf, None)
            return max(((min(manhattan(p, q) for q in points), p) for p in load_points), default=(0.0, None))

        placements = {}
        while True:
            current = worst_of([(c[0], c[1]) for c in chosen])[0]
            if chosen and (current <= FLOP_RADIUS - 6.0 and len(chosen) >= 2):
                break
            ranked = []
            for candidate in candidates:
                if per_leaf[candidate[2]] >= 2 or candidate[4] in used_links or candidate[3] in used_links:
                    continue
                trial = worst_of([(c[0], c[1]) for c in chosen] + [(candidate[0], candidate[1])])[0]
                spread = len({c[2] for c in chosen} | {candidate[2]})
                ranked.append(((trial, -spread, candidate[4]), candidate))
            ranked.sort(key=lambda entry: entry[0])
            if len(chosen) >= 2 and ranked and ranked[0][0][0] >= current - 0.1:
                break
            for _, candidate in ranked:
                members = [name for name in leaf_of if leaf_of[name] == candidate[2]]
                vts = collections.Counter(cells[name]["master"].rsplit("_", 1)[1] for name in members)
                flavour = vts.most_common(1)[0][0]
                placed, removed = place_cells(free, (candidate[0], candidate[1]),
                                              [f"SDFHx1_ASAP7_75t_{flavour}", f"TIELOx1_ASAP7_75t_{flavour}"],
                                              widths, reach_x=4.0, reach_y=2.0)
                if placed is None:
                    continue
                removed_fill.extend(removed)
                placements[candidate[4]] = placed
                master, x0, key = placed[0]
                candidate = ((x0 + widths[master] / 2) / DBU, (key[0] + ROW / 2) / DBU) + candidate[2:]
                chosen.append(candidate)
                per_leaf[candidate[2]] += 1
                used_links.update((candidate[3], candidate[4]))
                break
            else:
                break
            if len(chosen) >= 8:
                break
        radius = worst_of([(c[0], c[1]) for c in chosen])[0]
        if radius > FLOP_RADIUS:
            fail(f"the spare flops of {gate} under {clock} leave a load {radius:.1f} um away")
        say(f"{clock:5} {gate.replace(chr(92), ''):44} {len(gate_leaves):6d} {len(chosen):6d} {len(load_points):6d} {radius:7.1f}")
        for x, y, net, previous, register in chosen:
            index = len(flops)
            flops.append(index)
            name = f"spare_ff{index:02d}"
            (master, x0, key), (tie_master, tie_x0, tie_key) = placements[register]
            plan.append({"instance": name, "master": master, "x": x0, "y": key[0], "orient": key[1],
                         "group": name, "kind": "flop", "type": "SDFH", "clock_net": net,
                         "scan_from": previous, "scan_to": register,
                         "scan_enable": registers[register]["scan_enable"]})
            plan.append({"instance": f"{name}_tielo", "master": tie_master, "x": tie_x0, "y": tie_key[0],
                         "orient": tie_key[1], "group": name, "kind": "tie", "type": "TIELO", "clock_net": "-",
                         "scan_from": "-", "scan_to": "-", "scan_enable": "-"})

    # SUMMARY
    placed_cells = sum(1 for cell in cells.values() if cell["type"] not in ("CORE_SPACER", "CORE_WELLTAP", "BLOCK"))
    say("")
    say(f"spares: {len(plan)} cells ({sum(r['kind'] == 'gate' for r in plan)} gates, {len(flops)} flops, "
        f"{sum(r['kind'] == 'tie' for r in plan)} ties), {100.0 * len(plan) / placed_cells:.2f}% of {placed_cells} "
        f"placed cells; {len(set(removed_fill))} fill and decap cells give way")
    counts = collections.Counter((row["type"], row["master"].rsplit("_", 1)[1]) for row in plan)
    say("  " + ", ".join(f"{name} {vt}VT {count}" for (name, vt), count in sorted(counts.items())))

    columns = ["instance", "master", "x", "y", "orient", "group", "kind", "type", "clock_net", "scan_from",
               "scan_to", "scan_enable"]
    with open(eco_dir / "spare_plan.tsv", "w", newline="") as file:
        writer = csv.DictWriter(file, columns, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(plan)
    with open(eco_dir / "spare_fill_removed.tsv", "w") as file:
        file.write("instance\tmaster\n")
        for name in sorted(set(removed_fill)):
            file.write(f"{name}\t{cells[name]['master']}\n")
    (eco_dir / "spare_plan.rpt").write_text("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
