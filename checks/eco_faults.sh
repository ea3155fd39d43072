#!/usr/bin/env bash
# Fault runs of the ECO checks: each runs once on a damaged input and must fail for the reason that
# the damage gives. A run that fails for another reason (a crash, a missing file) proves nothing
# and fails here too.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/hampi_cpd_total}
report=${2:-}
out=${3:-$root/build/checks/eco_faults}
status=0

miss() {
  echo "eco_faults: FAIL: $*"
  status=1
}

# expect NAME PATTERN COMMAND...: the command must exit non-zero and print PATTERN
expect() {
  local name=$1 pattern=$2
  shift 2
  "$@" >"$out/$name.log" 2>&1
  local code=$?
  if [ "$code" -eq 0 ]; then
    miss "$name: the check passed on the damaged input (see $out/$name.log)"
  elif ! grep -qF -- "$pattern" "$out/$name.log"; then
    tail -5 "$out/$name.log"
    miss "$name: the check failed without reporting '$pattern' (see $out/$name.log)"
  else
    echo "eco_faults: $name fails as it should: $(grep -m1 -F -- "$pattern" "$out/$name.log")"
  fi
}

[ -n "$report" ] || { echo "eco_faults: FAIL: give the power report (instances.tsv of a sign-off run) as second argument"; exit 1; }
for file in "$build/final.odb" "$build/final_SS.spef" "$build/eco/final_new_cells.tsv" "$build/eco/final_new_nets.tsv" "$report"; do
  [ -f "$file" ] || { echo "eco_faults: FAIL: missing $file"; exit 1; }
done
mkdir -p "$out"

# CLOCK TREE: a clock gate that is not in the database, next to one that is
expect clock_tree "clock_tree: FAIL: SS: clock gate u_regs/u_absent_gate.u_icg is not in the database" \
  env CORNER=SS ODB="$build/final.odb" SPEF="$build/final_SS.spef" \
  GATES="u_regs/u_results_gate.u_icg u_regs/u_absent_gate.u_icg" \
  openroad -no_init -exit "$root/checks/clock_tree.tcl"

# POWER: one more new cell, which the power report does not list
cp "$build/eco/final_new_cells.tsv" "$out/power_cells.tsv"
printf '%s\t%s\t%s\n' 'g_hypothesis\[0\].u_peak/absent_total_cell' INVx1_ASAP7_75t_R total_0 >>"$out/power_cells.tsv"
expect eco_power "new cells are not in $report: g_hypothesis\\[0\\].u_peak/absent_total_cell" \
  python3 "$root/checks/eco_power.py" "$report" "$out/power_cells.tsv"

# PLACEMENT: one more new cell, which the database does not hold
cp "$build/eco/final_new_cells.tsv" "$out/placement_cells.tsv"
printf '%s\t%s\t%s\n' 'u_regs/absent_read_cell' AO22x1_ASAP7_75t_R read_data >>"$out/placement_cells.tsv"
expect eco_placement "eco_placement: FAIL: new cell u_regs/absent_read_cell is not in the database" \
  env ODB="$build/final.odb" NEW_CELLS="$out/placement_cells.tsv" NEW_NETS="$build/eco/final_new_nets.tsv" \
  OUT="$out/placement" openroad -no_init -exit "$root/checks/eco_placement.tcl"

if [ "$status" -ne 0 ]; then
  echo "eco_faults: FAIL"
  exit 1
fi
echo "eco_faults: pass, clock_tree, eco_power and eco_placement each fail on their damaged input"
