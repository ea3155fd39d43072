#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
start=${1:-$root/build/hampi_cpd/final.odb}
out=${2:-$root/build/checks/leakage_fault}
mkdir -p "$out"

fail() {
  echo "leakage_fault: FAIL: $*"
  exit 1
}

[ -f "$start" ] || fail "missing $start"

# UNCHANGED DATABASE AS THE ECO
# The start given as the ECO leaks exactly as much as itself, twice the allowed half.
START_ODB=$start ECO_ODB=$start openroad -no_init -exit "$root/checks/leakage.tcl" >"$out/leakage.log" 2>&1
status=$?
grep '^leakage:' "$out/leakage.log"

# The check must fail, and for the right reason
[ "$status" -ne 0 ] || fail "leakage passed with the start database as the ECO"
grep -q 'did not finish cleanly\|no leakage line\|missing' "$out/leakage.log" && fail "leakage did not run on the start database (see $out/leakage.log)"
grep -q "leakage: FAIL: the ECO's logic cells leak 100.0% of the start's" "$out/leakage.log" ||
  fail "leakage failed without reporting the unchanged leakage (see $out/leakage.log)"
echo "leakage_fault: pass, leakage fails when the ECO is the start database"
