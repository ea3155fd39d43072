#!/usr/bin/env python3
"""Lists the nets of the start that the ECO changed, with the reason: the clock leaves that gained a
spare flop, and every net that the route or a fix pass routed again. checks/clock_tree.tcl reports
the clock nets among them, and follows a net above the leaves to the registers below it."""
import csv
import sys
from pathlib import Path


def fail(message):
    print(f"changed_nets: FAIL: {message}")
    sys.exit(1)


def rows(path):
    try:
        with open(path, newline="") as file:
            return list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")


if len(sys.argv) != 3:
    fail("give the ECO's build folder and the list to write")
eco_dir = Path(sys.argv[1]) / "eco"
leaves = {row["net"] for row in rows(eco_dir / "start_leaves.tsv")}
if not leaves:
    fail("the start dump lists no clock leaf")
# Nets that the ECO made are not in the start, so they are left out
new = {row["net"] for row in rows(eco_dir / "new_nets.tsv")}
for stage in ("fix_", "hold_"):
    new.update(row["net"] for row in rows(eco_dir / f"{stage}touched_nets.tsv") if row["reason"] == "new")
reasons = {}
for row in rows(eco_dir / "spare_plan.tsv"):
    if row["kind"] == "flop":
        reasons.setdefault(row["clock_net"], []).append(f"gained {row['instance']}")
for stage in ("", "fix_", "hold_"):
    for row in rows(eco_dir / f"{stage}rerouted_nets.tsv"):
        name = row["net"]
        if name in new:
            continue
        reasons.setdefault(name, []).append(f"{stage or 'route_'}{row['reason']}".replace("_", " ", 1))
with open(sys.argv[2], "w") as file:
    file.write("net\treason\n")
    for name in sorted(reasons):
        file.write(f"{name}\t{'; '.join(reasons[name])}\n")
print(f"changed_nets: {len(reasons)} nets gained a spare flop or were routed again, "
      f"{len(set(reasons) & leaves)} of them clock leaves")
