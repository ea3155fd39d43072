#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/hampi_cpd_spare}
out=${2:-$root/build/checks/clock_leaves_fault}
leaves=${3:-$build/eco/changed_nets.tsv}
slew_limit=20
status=0

fail() {
  echo "clock_leaves_fault: FAIL: $*"
  exit 1
}

miss() {
  echo "clock_leaves_fault: FAIL: $*"
  status=1
}

for file in "$build/final.odb" "$build/final_SS.spef" "$leaves"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out" || fail "cannot write to $out"

# leaf_report NAME LEAVES [VARIABLE=VALUE...]: the leaf report at TT on the SS extraction
leaf_report() {
  local name=$1 list=$2
  shift 2
  env CORNER=TT ODB="$build/final.odb" SPEF="$build/final_SS.spef" LEAVES="$list" LEAVES_OUT="$out/$name.tsv" "$@" \
    openroad -no_init -exit "$root/checks/clock_tree.tcl" >"$out/$name.log" 2>&1
}

# expect NAME PATTERN LEAVES [VARIABLE=VALUE...]: the report must exit non-zero and print PATTERN
expect() {
  local name=$1 pattern=$2
  shift 2
  leaf_report "$name" "$@"
  local code=$?
  if [ "$code" -eq 0 ]; then
    miss "$name: the check passed on the damaged input (see $out/$name.log)"
  elif ! grep -qF -- "$pattern" "$out/$name.log"; then
    tail -5 "$out/$name.log"
    miss "$name: the check failed without reporting '$pattern' (see $out/$name.log)"
  else
    echo "clock_leaves_fault: $name fails as it should: $(grep -m1 -F -- "$pattern" "$out/$name.log")"
  fi
}

# INTACT LIST
# The listed leaves must pass at TT, and one of them must be over the tightened limit, or the
# damaged runs prove nothing.
leaf_report intact "$leaves" || fail "the leaf report fails on the intact list (see $out/intact.log)"
grep '^clock_tree: pass' "$out/intact.log"
worst=$(awk -F'\t' 'NR > 1 && $7 + 0 > worst { worst = $7 + 0; net = $1 } END { if (net != "") print worst, net }' "$out/intact.tsv")
[ -n "$worst" ] || fail "the intact run wrote no leaf to $out/intact.tsv"
read -r worst_slew worst_net <<<"$worst"
awk -v slew="$worst_slew" -v limit="$slew_limit" 'BEGIN { exit !(slew > limit) }' ||
  fail "no listed leaf is over $slew_limit ps of slew (worst $worst_slew ps), so the tightened limit proves nothing"

# ABSENT NET
{ cat "$leaves"; printf 'clknet_absent_leaf\tnot in the database\n'; } >"$out/absent_leaves.tsv"
expect absent "clock_tree: FAIL: TT: clock leaf clknet_absent_leaf is not in the database" "$out/absent_leaves.tsv"

# TIGHTENED SLEW LIMIT
expect slew "ps of slew at" "$leaves" CLOCK_SLEW_LIMIT=$slew_limit
grep -qF "over $slew_limit ps" "$out/slew.log" || miss "slew: the failure does not name the $slew_limit ps limit (see $out/slew.log)"

if [ "$status" -ne 0 ]; then
  echo "clock_leaves_fault: FAIL"
  exit 1
fi
echo "clock_leaves_fault: pass, the leaf report fails on an absent net and at $slew_limit ps (${worst_net//\\/} reaches $worst_slew ps)"
