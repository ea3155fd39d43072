#!/usr/bin/env python3
import argparse
import csv
import sys

REPORT_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
POWER_COLUMNS = REPORT_COLUMNS[2:]
LIST_COLUMNS = ["instance", "master", "group"]


def fail(message):
    print(f"eco_power: FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_table(path, columns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE))
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    if not rows or rows[0] != columns:
        fail(f"{path} does not start with the header {' '.join(columns)}")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(columns):
            fail(f"{path} line {number} has {len(row)} fields, not {len(columns)}")
    return rows[1:]


parser = argparse.ArgumentParser(description="Power of the ECO's new cells from a sign-off power report")
parser.add_argument("report", help="instances.tsv of a sign-off run")
parser.add_argument("new_cells", help="new_cells.tsv of the ECO")
arguments = parser.parse_args()

# POWER REPORT
report = {}
report_sum = [0.0] * len(POWER_COLUMNS)
for number, row in enumerate(read_table(arguments.report, REPORT_COLUMNS), start=2):
    try:
        values = [float(value) for value in row[2:]]
    except ValueError:
        fail(f"{arguments.report} line {number} has a power that is no number")
    if row[0] in report:
        fail(f"{arguments.report} lists {row[0]} twice")
    report[row[0]] = (row[1], values)
    report_sum = [total + value for total, value in zip(report_sum, values)]
if not report:
    fail(f"{arguments.report} lists no instance")
if report_sum[-1] <= 0.0:
    fail(f"{arguments.report} sums to no power")

# The sign-off report writes names without the database's backslash escapes, so a listed name that
# is not in the report as it stands is looked up with every backslash removed on both sides. A
# stripped name that two report rows share is refused, since either could be meant.
stripped = {}
for name in report:
    stripped.setdefault(plain(name), []).append(name)

# NEW CELLS
cells = read_table(arguments.new_cells, LIST_COLUMNS)
if not cells:
    fail(f"{arguments.new_cells} lists no cell")
groups = {}
listed = set()
exact = 0
missing = []
for name, master, group in cells:
    if name in listed:
        fail(f"{arguments.new_cells} lists {name} twice")
    listed.add(name)
    if name in report:
        found = name
        exact += 1
    else:
        candidates = stripped.get(plain(name), [])
        if len(candidates) > 1:
            fail(f"{name} matches {len(candidates)} report rows once backslashes are removed: {' '.join(candidates)}")
        if not candidates:
            missing.append(name)
            continue
        found = candidates[0]
    cell, values = report[found]
    if cell != master:
        fail(f"{name} is {master} in {arguments.new_cells} but {cell} in {arguments.report}, so the report is of another database")
    entry = groups.setdefault(group, [0, [0.0] * len(POWER_COLUMNS)])
    entry[0] += 1
    entry[1] = [total + value for total, value in zip(entry[1], values)]
if missing:
    shown = " ".join(missing[:5]) + (" ..." if len(missing) > 5 else "")
    fail(f"{len(missing)} of {len(cells)} new cells are not in {arguments.report}: {shown}")

# TABLE
print(f"eco_power: {len(cells)} new cells of {arguments.new_cells} in {arguments.report} ({len(report)} instances)")
print(f"  names matched: {exact} as written, {len(cells) - exact} after removing backslashes on both sides")
header = ["group", "cells", "internal", "switching", "leakage", "total", "share"]
print("  {:<12} {:>6} {:>11} {:>11} {:>11} {:>11} {:>9}   (mW, share of the report's total)".format(*header))


def line(label, count, values):
    milliwatts = [value * 1e3 for value in values]
    share = 100.0 * values[-1] / report_sum[-1]
    return "  {:<12} {:>6} {:>11.6f} {:>11.6f} {:>11.6f} {:>11.6f} {:>8.4f}%".format(label, count, *milliwatts, share)


all_values = [0.0] * len(POWER_COLUMNS)
for group in sorted(groups):
    count, values = groups[group]
    print(line(group, count, values))
    all_values = [total + value for total, value in zip(all_values, values)]
print(line("all", len(cells), all_values))
print(line("report", len(report), report_sum))
print(f"eco_power: pass, the new cells draw {all_values[-1] * 1e3:.4f} mW, "
      f"{100.0 * all_values[-1] / report_sum[-1]:.4f}% of the report's {report_sum[-1] * 1e3:.2f} mW")
