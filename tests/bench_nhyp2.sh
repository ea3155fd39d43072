#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/nhyp2}
n_hyp=2

fail() {
  echo "bench_nhyp2: FAIL: $*"
  exit 1
}

cd "$root" || fail "cannot enter $root"
for tool in verilator python3; do
  command -v "$tool" >/dev/null || fail "missing tool: $tool"
done

# SOURCES
design() {
  python3 -c 'import json, sys; print(eval(sys.argv[1], {"d": json.load(open("design.json"))}))' "$1"
}
top=$(design 'd["bench"]["top"]') || fail "cannot read design.json"
period_ns=$(design 'd["clocks"][0]["period_ns"]') || fail "no clock in design.json"
mapfile -t rtl < <(design '"\n".join(d["files"])')
mapfile -t bench < <(design '"\n".join(d["bench"]["files"])')
mapfile -t runs < <(design '"\n".join(d["bench"]["plusargs"])')
[ "${#rtl[@]}" -gt 0 ] && [ "${#bench[@]}" -gt 0 ] || fail "no RTL or bench files in design.json"
[ "${#runs[@]}" -gt 0 ] || fail "no bench runs in design.json"
for file in "${rtl[@]}" "${bench[@]}" sim/*.v; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$out/obj" "$out/cases" "$out/fault_cases" "$out/runs" "$out/faults"
mkdir -p "$out/runs" "$out/faults"

# CELL AND MACRO MODELS
# The clock gate is the ICGx1 function: its latch is open while CLK is low and takes ENA or SE
{
  echo '`timescale 1ns/1ps'
  echo 'module ICGx1_ASAP7_75t_L (output logic GCLK, input logic CLK, input logic ENA, input logic SE);'
  echo '  logic enable_latch;'
  echo '  always_latch'
  echo '    if (!CLK)'
  echo '      enable_latch = ENA | SE;'
  echo '  assign GCLK = CLK & enable_latch;'
  echo 'endmodule'
  for file in sim/*.v; do
    echo '`timescale 1ns/1ps'
    echo "\`include \"$root/$file\""
  done
} >"$out/models.sv"

# CASES FROM THE MODEL
python3 tests/gen_cases.py --n-hyp "$n_hyp" --out "$out/cases" >"$out/cases.log" 2>&1 || {
  cat "$out/cases.log"
  fail "the case generator failed for N_HYP = $n_hyp"
}
[ "$(ls "$out"/cases/*.exp | wc -l)" -eq 7 ] || fail "the generator did not write seven cases"

# BUILD
# The sign-off bench's Verilator options, with the parameter set through HCPD_N_HYP. The bench's
# main process becomes one C++ function of about 10 MB, which takes minutes to compile at -O1 and
# seconds at -O0, so the fast code is left unoptimized. The runs are short either way.
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
    --x-initial unique --x-assign unique +define+HCPD_N_HYP="$n_hyp" --top-module "$top" \
    -j 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" \
    --Mdir "$out/obj" -o bench "$out/models.sv" "${rtl[@]}" "${bench[@]}" >"$out/build.log" 2>&1 || {
  tail -30 "$out/build.log"
  fail "verilator could not build the bench, see $out/build.log"
}
binary=$out/obj/bench

# One run of the bench. Sets run_log and run_status.
run_bench() {
  local name=$1 cases=$2
  shift 2
  run_log=$name.log
  timeout 300 "$binary" +verilator+seed+1 "$@" +cases="$cases" +period_ns="$period_ns" >"$run_log" 2>&1
  run_status=$?
}

# RUNS
failed=0
searches_total=0
checks_total=0
for plusargs in "${runs[@]}"; do
  read -ra words <<<"$plusargs"
  name=$(sed 's/^+//; s/ +/,/g' <<<"$plusargs")
  run_bench "$out/runs/$name" "$out/cases" "${words[@]}"
  checks=$(grep -c '^CHECK .* ok$' "$run_log")
  searches=$(grep -c '^NOTE st_ready rose ' "$run_log")
  problem=""
  if [ "$run_status" -ne 0 ]; then
    problem="the simulator exited with $run_status"
  elif ! grep -q "^NOTE N_HYP $n_hyp," "$run_log"; then
    problem="the bench was not built for N_HYP = $n_hyp"
  elif grep -q 'BENCH FAIL\|^ERROR\|%Error\|%Fatal\|Assertion' "$run_log"; then
    problem=$(grep -m1 'BENCH FAIL\|^ERROR\|%Error\|%Fatal\|Assertion' "$run_log")
  elif [ "$(grep -v '^- \|^$' "$run_log" | tail -n 1)" != "BENCH PASS" ]; then
    problem="the run did not end with BENCH PASS"
  elif [ "$checks" -lt 2 ] || [ "$searches" -lt 1 ]; then
    problem="the run compared no search result ($checks checks, $searches searches)"
  fi
  if [ -n "$problem" ]; then
    echo "bench_nhyp2: run $name FAIL: $problem, see $run_log"
    failed=1
  else
    echo "bench_nhyp2: run $name pass, $checks checks, $searches searches"
  fi
  checks_total=$((checks_total + checks))
  searches_total=$((searches_total + searches))
done
grep -h '^FIGURE ' "$out"/runs/*.log | sed 's/^/bench_nhyp2: /'
[ "$failed" -eq 0 ] || fail "bench runs failed at N_HYP = $n_hyp, logs in $out/runs"
[ "$searches_total" -gt 0 ] || fail "no search result was compared"
echo "bench_nhyp2: ${#runs[@]} of ${#runs[@]} runs pass at N_HYP = $n_hyp, $checks_total checks, $searches_total searches"

# FAULT RUNS
# The bench must fail on expected words that do not fit the build, and name a result register
fault_run() {
  local name=$1 cases=$2 wanted=$3
  run_bench "$out/faults/$name" "$cases" +test=workload
  if grep -q '^BENCH PASS' "$run_log"; then
    fail "the bench passed on $name"
  fi
  grep -q 'missing or unreadable\|%Error' "$run_log" && fail "the bench did not run on $name, see $run_log"
  grep -q '^BENCH FAIL' "$run_log" || fail "the bench did not end with BENCH FAIL on $name, see $run_log"
  grep -q "^ERROR .*$wanted" "$run_log" || fail "the bench failed on $name without naming $wanted, see $run_log"
  echo "bench_nhyp2: fault $name fails as it must: $(grep -m1 "^ERROR .*$wanted" "$run_log" | sed 's/^ERROR edge [0-9]* ([0-9.]* ns) in //')"
}

# Cases of the N_HYP = 3 build, whose fill is 92 samples longer
fault_run n_hyp3_cases tests/cases "PEAK_0"

# One expected word changed: ANGLE_0 of the workload, line 5 after the header
mkdir -p "$out/fault_cases"
cp "$out"/cases/* "$out/fault_cases/"
python3 - "$out/fault_cases/workload.exp" <<'EOF' || fail "cannot change the workload's expected ANGLE_0"
import sys
lines = open(sys.argv[1]).read().splitlines()
lines[5] = f"{int(lines[5], 16) ^ 1:08x}"
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
EOF
cmp -s "$out/cases/workload.exp" "$out/fault_cases/workload.exp" && fail "the workload's expected words are unchanged"
fault_run angle_0_changed "$out/fault_cases" "workload ANGLE_0"

echo "bench_nhyp2: pass"
