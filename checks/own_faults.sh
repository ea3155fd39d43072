#!/usr/bin/env bash
# Fault runs of the project's sign-off scripts on the final database: each script runs on a damaged
# copy of its input and must fail, for the reason that the damage gives. A run that fails for another
# reason (a crash, a missing file) is no proof that the check can fail, and fails here too.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/hampi_cpd}
out=${2:-$root/build/checks/own_faults}
mkdir -p "$out"
status=0

miss() {
  echo "own_faults: FAIL: $*"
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
  elif ! grep -q -- "$pattern" "$out/$name.log"; then
    tail -5 "$out/$name.log"
    miss "$name: the check failed without reporting '$pattern' (see $out/$name.log)"
  else
    echo "own_faults: $name fails as it should: $(grep -m1 -- "$pattern" "$out/$name.log")"
  fi
}

for file in final.odb final.v final_SS.spef; do
  [ -f "$build/$file" ] || { echo "own_faults: FAIL: missing $build/$file"; exit 1; }
done

# SLVT SHARE: every second logic cell swapped to SLVT
rm -f "$out/slvt.odb"
ODB=$build/final.odb DAMAGED=$out/slvt.odb openroad -no_init -exit -log "$out/vt_damage.log" \
  "$root/checks/faults/vt_share_slvt.tcl" >/dev/null 2>&1 || miss "vt_share: the damaged copy could not be written"
[ -f "$out/slvt.odb" ] &&
  expect vt_share "vt_share: FAIL: SLVT is" env ODB="$out/slvt.odb" \
    openroad -no_init -exit "$root/checks/vt_share.tcl"

# CLOCK TREE: one leaf net of the clk tree with thirty times its resistance and capacitance
if python3 "$root/checks/faults/spef_damage.py" "$build/final_SS.spef" "$out/clock_leaf.spef" \
    --net '^clknet_leaf_' --limit 1 --factor 30 >"$out/clock_damage.log" 2>&1; then
  expect clock_tree "clock_tree: FAIL: SS: clk skew" env CORNER=SS ODB="$build/final.odb" SPEF="$out/clock_leaf.spef" \
    openroad -no_init -exit "$root/checks/clock_tree.tcl"
else
  miss "clock_tree: $(tail -1 "$out/clock_damage.log")"
fi

# RUNNING-SUM LOOP: every net at a moving-sum cell with twenty times its resistance and capacitance
if python3 "$root/checks/faults/spef_damage.py" "$build/final_SS.spef" "$out/moving_sum.spef" \
    --instance 'u_moving_sum/' --factor 20 >"$out/loop_damage.log" 2>&1; then
  expect loop_slack "loop_slack: FAIL: running-sum loop misses setup" env ODB="$build/final.odb" \
    SPEF="$out/moving_sum.spef" CLOCK_TREE_BUILT=1 openroad -no_init -exit "$root/checks/loop_slack.tcl"
else
  miss "loop_slack: $(tail -1 "$out/loop_damage.log")"
fi

# SCAN FLUSH: the scan enable of one scan flop tied low, so that it captures in place of shifting
first=$(grep -n -m1 '^ *\.SE(' "$build/final.v" | cut -d: -f1)
if [ -n "$first" ]; then
  sed "${first}s/\.SE([^)]*)/.SE(1'b0)/" "$build/final.v" >"$out/scan_enable_tied.v"
  if cmp -s "$build/final.v" "$out/scan_enable_tied.v"; then
    miss "scan_flush: the damaged netlist equals the final one"
  else
    expect scan_flush "patterns were lost or delayed" \
      "$root/checks/scan_flush.sh" "$out/scan_enable_tied.v" "$out/scan_flush"
  fi
else
  miss "scan_flush: no scan enable pin in $build/final.v"
fi

if [ "$status" -ne 0 ]; then
  echo "own_faults: FAIL"
  exit 1
fi
echo "own_faults: pass, vt_share, clock_tree, loop_slack and scan_flush each fail on their damaged input"
