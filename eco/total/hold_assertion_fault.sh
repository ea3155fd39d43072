#!/usr/bin/env bash
# Fault run of the total's hold assertion in the patched RTL: with the total clocked by the
# ungated clock and adding whenever its unit is disabled, the workload run must stop on the
# assertion. The same build without the fault must pass.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
src=$(realpath -m "${1:-$root/build/hampi_cpd_total/src}")
out=$(realpath -m "${2:-$root/build/checks/hold_assertion_fault}")

fail() {
  echo "hold_assertion_fault: FAIL: $*"
  exit 1
}

command -v verilator >/dev/null || fail "missing tool: verilator"
[ -f "$src/design.json" ] || fail "no patched copy in $src (make eco-src)"
cd "$src" || fail "cannot enter $src"
design() {
  python3 -c 'import json, sys; print(eval(sys.argv[1], {"d": json.load(open("design.json"))}))' "$1"
}
top=$(design 'd["bench"]["top"]') || fail "cannot read $src/design.json"
period_ns=$(design 'd["clocks"][0]["period_ns"]')
mapfile -t rtl < <(design '"\n".join(d["files"])')
mapfile -t bench < <(design '"\n".join(d["bench"]["files"])')
rm -rf "$out"
mkdir -p "$out/faulty"

# MODELS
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
    echo "\`include \"$src/$file\""
  done
} >"$out/models.sv"

# FAULT
cp rtl/hcpd_peak.sv "$out/faulty/hcpd_peak.sv"
python3 - "$out/faulty/hcpd_peak.sv" <<'PYTHON' || fail "the total's always block was not found"
import sys

path = sys.argv[1]
text = open(path).read()
old = "  always_ff @(posedge gclk) begin\n    if (write_valid && write_last) begin\n      if (write_bin == '0)"
new = "  always_ff @(posedge clk) begin\n    if (!enable || (write_valid && write_last)) begin\n      if (write_bin == '0 && enable)"
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PYTHON

# BUILD AND RUN
build_and_run() {
  local name=$1
  shift
  mkdir -p "$out/$name"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
      --x-initial unique --x-assign unique --top-module "$top" \
      -j 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" \
      --Mdir "$out/$name/obj" -o bench "$out/models.sv" "$@" "${bench[@]}" >"$out/$name.build.log" 2>&1 ||
    fail "verilator could not build the $name bench, see $out/$name.build.log"
  timeout 300 "$out/$name/obj/bench" +verilator+seed+1 +test=workload +period_ns="$period_ns" >"$out/$name.log" 2>&1
}

build_and_run good "${rtl[@]}"
grep -q "^BENCH PASS" "$out/good.log" && ! grep -q "Assertion failed" "$out/good.log" ||
  fail "the workload run does not pass on the patched RTL, see $out/good.log"
faulty=("${rtl[@]/rtl\/hcpd_peak.sv/$out/faulty/hcpd_peak.sv}")
build_and_run faulty "${faulty[@]}"
grep -q "Assertion failed in .*u_peak" "$out/faulty.log" ||
  fail "the hold assertion did not fire on the faulty total, see $out/faulty.log"
echo "hold_assertion_fault: pass, $(grep -m1 'Assertion failed' "$out/faulty.log")"
