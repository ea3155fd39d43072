#!/usr/bin/env python3
import argparse
import re
import sys

BETTER_LIMIT = 0.5  # ps, view slack above flat
WORSE_LIMIT = 10.0  # ps, view slack below flat

GROUPS = [
    ("sample stream", re.compile(r"smp_")),
    ("status", re.compile(r"st_")),
    ("AXI", re.compile(r"axi_")),
    ("irq", re.compile(r"irq$")),
    ("resets", re.compile(r"(rst_n|aresetn)$")),
    ("scan in", re.compile(r"scan_in\[\d+\]$")),
    ("scan out", re.compile(r"scan_out\[\d+\]$")),
    ("scan_en", re.compile(r"scan_en$")),
]
HEADER = ["port", "direction", "check", "edge", "slack_ps", "endpoint"]


class ReportError(Exception):
    pass


def group_of(port):
    for name, pattern in GROUPS:
        if pattern.match(port):
            return name
    raise ReportError(f"port {port} belongs to no port group")


def read_side(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        raise ReportError(f"{path}: no header line {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise ReportError(f"{path}:{number}: {len(fields)} fields in '{line}'")
        port, direction, check, edge, slack, endpoint = fields
        if direction not in ("input", "output") or check not in ("setup", "hold") or edge not in ("rise", "fall"):
            raise ReportError(f"{path}:{number}: cannot parse '{line}'")
        if slack == "none":
            value = None
        else:
            try:
                value = float(slack)
            except ValueError:
                raise ReportError(f"{path}:{number}: slack '{slack}' is no number")
        key = (port, check, edge)
        if key in rows:
            raise ReportError(f"{path}:{number}: {port} {check} {edge} appears twice")
        rows[key] = (direction, value, endpoint)
    if not rows:
        raise ReportError(f"{path}: no port")
    return rows


def span(values):
    if not values:
        return "-"
    return f"{min(values):+.3f} .. {max(values):+.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("flat")
    parser.add_argument("view")
    parser.add_argument("ports")
    parser.add_argument("summary")
    args = parser.parse_args()
    label = f"{args.mode} {args.corner}"

    try:
        flat = read_side(args.flat)
        view = read_side(args.view)
        for key in sorted(set(flat) ^ set(view)):
            side = "flat" if key in flat else "view"
            raise ReportError(f"{key[0]} {key[1]} {key[2]} is reported by the {side} session only")
        groups = {key: group_of(key[0]) for key in flat}
    except ReportError as error:
        print(f"views_timing: FAIL: {label}: {error}")
        return 1

    # COMPARISON
    failures = []
    table = [["port", "group", "check", "edge", "flat_ps", "view_ps", "view_minus_flat_ps"]]
    differences = {}
    counts = {}
    order = [name for name, _ in GROUPS]
    for key in sorted(flat, key=lambda key: (order.index(groups[key]), key)):
        port, check, edge = key
        group = groups[key]
        flat_slack = flat[key][1]
        view_slack = view[key][1]
        counts.setdefault(group, set()).add(port)
        if flat_slack is None and view_slack is None:
            table.append([port, group, check, edge, "none", "none", "-"])
            continue
        if view_slack is None:
            failures.append(f"{port} {check} {edge}: flat slack {flat_slack:.3f} ps, no check in the view")
            table.append([port, group, check, edge, f"{flat_slack:.3f}", "none", "-"])
            continue
        if flat_slack is None:
            failures.append(f"{port} {check} {edge}: the view has slack {view_slack:.3f} ps where flat timing has no check")
            table.append([port, group, check, edge, "none", f"{view_slack:.3f}", "-"])
            continue
        difference = view_slack - flat_slack
        differences.setdefault((group, check), []).append(difference)
        table.append([port, group, check, edge, f"{flat_slack:.3f}", f"{view_slack:.3f}", f"{difference:+.3f}"])
        if difference > BETTER_LIMIT:
            failures.append(f"{port} {check} {edge}: view {view_slack:.3f} ps is better than flat {flat_slack:.3f} ps by {difference:.3f} ps")
        elif difference < -WORSE_LIMIT:
            failures.append(f"{port} {check} {edge}: view {view_slack:.3f} ps is worse than flat {flat_slack:.3f} ps by {-difference:.3f} ps")

    with open(args.ports, "w") as stream:
        stream.write("\n".join("\t".join(row) for row in table) + "\n")

    # SUMMARY PER PORT GROUP
    lines = [f"{label}: view slack minus flat slack per port group, ps (limits +{BETTER_LIMIT} and -{WORSE_LIMIT})", ""]
    lines.append(f"{'group':<14} {'ports':>5}  {'setup':>20}  {'hold':>20}")
    for name in order:
        if name not in counts:
            continue
        lines.append(f"{name:<14} {len(counts[name]):>5}  {span(differences.get((name, 'setup'), [])):>20}  "
                     f"{span(differences.get((name, 'hold'), [])):>20}")
    checked = {key[0] for key in flat if flat[key][1] is not None or view[key][1] is not None}
    unchecked = {key[0] for key in flat} - checked
    lines.append("")
    lines.append(f"{len(table) - 1} port checks, {len(unchecked)} ports without a check on either side")
    if failures:
        lines.append(f"{len(failures)} failures:")
        lines.extend(f"  {failure}" for failure in failures)
    with open(args.summary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if failures:
        print(f"views_timing: FAIL: {label}: {len(failures)} port checks fail, first: {failures[0]}")
        return 1
    print(f"views_timing: PASS: {label}: every port within +{BETTER_LIMIT} / -{WORSE_LIMIT} ps of flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
