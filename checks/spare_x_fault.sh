#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "spare_x_fault: FAIL: $*"
  exit 1
}

[ $# -ge 1 ] || fail "no netlist given (spare_x_fault.sh NETLIST [OUT])"
netlist=$1
out=${2:-$root/build/checks/spare_x_fault}
[ -f "$netlist" ] || fail "missing $netlist"
mkdir -p "$out"

# DAMAGED COPIES
# The first spare inverter loses its input and the first spare flop its D, each in its own copy.
# A third copy has every spare renamed, so that the check finds none.
gate=$(grep -o -m1 ' spare_g[0-9]*_[0-9]*_inv (' "$netlist" | tr -d ' (')
flop=$(grep -o -m1 ' spare_ff[0-9]* (' "$netlist" | tr -d ' (')
[ -n "$gate" ] || fail "no spare inverter in $netlist"
[ -n "$flop" ] || fail "no spare flop in $netlist"

open_pin() {
  awk -v instance=" $1 (" -v pin="$2" '
    index($0, instance) { inside = 1 }
    inside { sub("\\." pin "\\([^)]*\\)", "." pin "()") }
    inside && /;/ { inside = 0 }
    { print }
  ' "$netlist"
}
open_pin "$gate" A >"$out/gate_open.v"
open_pin "$flop" D >"$out/flop_open.v"
sed 's/spare_/extra_/g' "$netlist" >"$out/no_spares.v"

opened() {
  echo $(($(grep -c "$1" "$2") - $(grep -c "$1" "$netlist")))
}
[ "$(opened '\.A()' "$out/gate_open.v")" -eq 1 ] || fail "the input of $gate was not opened"
[ "$(opened '\.D()' "$out/flop_open.v")" -eq 1 ] || fail "the D of $flop was not opened"
! grep -q 'spare_' "$out/no_spares.v" || fail "spares are left in $out/no_spares.v"

# CHECK ON EACH COPY
# Each case names the copy and the line that the check must print
cases=(
  "gate_open|FAIL first edge after reset: gate $gate\.Y is [xz]"
  "flop_open|FAIL first edge after reset: flop $flop\.QN is [xz]"
  "no_spares|FAIL: no spare cells"
)
wrong=0
for entry in "${cases[@]}"; do
  name=${entry%%|*}
  expected=${entry#*|}
  report=$("$root/checks/spare_x.sh" "$out/$name.v" "$out/$name" 2>&1)
  status=$?
  echo "$report" | grep 'FAIL' | head -6 | sed "s/^/  $name: /"
  if [ "$status" -eq 0 ]; then
    echo "spare_x_fault: spare_x passed on $name"
    wrong=1
  elif grep -q 'could not compile\|vvp stopped\|took more than\|did not finish\|missing' <<<"$report"; then
    echo "spare_x_fault: spare_x did not run on $name"
    wrong=1
  elif ! grep -q "$expected" <<<"$report"; then
    echo "spare_x_fault: spare_x failed on $name without the line '$expected'"
    wrong=1
  fi
done
[ "$wrong" -eq 0 ] || fail "spare_x missed at least one damaged netlist, logs in $out"
echo "spare_x_fault: pass, spare_x fails on the open input of $gate, the open D of $flop and a netlist without spares"
