#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "spare_x: FAIL: $*"
  exit 1
}

[ $# -ge 1 ] || fail "no netlist given (spare_x.sh NETLIST [OUT])"
netlist=$1
out=${2:-$root/build/checks/spare_x}
time_limit=${SPARE_X_TIME_LIMIT:-900}
[ -f "$netlist" ] || fail "missing $netlist"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in python3 iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
started=$SECONDS
mkdir -p "$out/models"
rm -f "$out"/{monitor.log,spare_x_monitor.sv,compile.log,spare_x.vvp,simulation.log}

# CELL MODELS
source "$root/checks/cell_models.sh"
macros=("$root"/sim/*.v)
[ -f "${macros[0]}" ] || fail "no macro models in sim/"

# MONITOR
python3 "$root/checks/spare_x_monitor.py" "$netlist" "${models[@]}" "${macros[@]}" \
    --out "$out/spare_x_monitor.sv" >"$out/monitor.log" 2>&1 || {
  sed 's/^spare_x_monitor: FAIL: /spare_x: FAIL: /' "$out/monitor.log"
  fail "no spare monitor could be generated from $netlist"
}
cat "$out/monitor.log"

# COMPILE
status=0
timeout "$time_limit" iverilog -g2012 -o "$out/spare_x.vvp" "$root/checks/spare_x.sv" "$out/spare_x_monitor.sv" \
    "$netlist" "${models[@]}" "${macros[@]}" >"$out/compile.log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail "iverilog took more than $time_limit s"
if [ "$status" -ne 0 ]; then
  grep -v 'sorry: ifnone with an edge-sensitive path' "$out/compile.log" | tail -20
  fail "iverilog could not compile the netlist, see $out/compile.log"
fi
compiled=$((SECONDS - started))

# SIMULATION
status=0
timeout "$time_limit" vvp -n "$out/spare_x.vvp" >"$out/simulation.log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail "vvp took more than $time_limit s"
if [ "$status" -ne 0 ]; then
  tail -20 "$out/simulation.log"
  fail "vvp stopped"
fi

# VERDICT
failures=$(grep -c '^FAIL ' "$out/simulation.log" || true)
grep '^FAIL ' "$out/simulation.log" | head -40 | sed 's/^/spare_x: /' || true
[ "$failures" -le 40 ] || echo "spare_x: and $((failures - 40)) more unknown values in $out/simulation.log"
done_line=$(grep '^DONE ' "$out/simulation.log" || true)
count_line=$(grep '^COUNT ' "$out/simulation.log" || true)
[ -n "$done_line" ] && [ -n "$count_line" ] || fail "the simulation did not finish, see $out/simulation.log"
read -r _ _ gates _ ties _ flops _ links _ shift <<<"$count_line"
[ "$((gates + ties + flops))" -gt 0 ] || fail "no spare cell was checked"
echo "spare_x: checked $gates gate outputs, $ties tie outputs, $flops spare flops and the $links scan inputs they" \
  "drive, over $shift shift cycles; compiled in $compiled s, ran in $((SECONDS - started - compiled)) s"
[ "$failures" -eq 0 ] && [[ $done_line == *" failures 0" ]] ||
  fail "$failures unknown values at spare outputs, see $out/simulation.log"
echo "spare_x: pass, every spare output of $(basename "$netlist") is 0 or 1 after reset, when idle and in scan shift"
