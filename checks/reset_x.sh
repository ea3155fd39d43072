#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_root=$(cd "${1:-$root}" && pwd)
out=${2:-$root/build/checks/reset_x}
scenarios="both core_alone axi_alone"

fail() {
  echo "reset_x: FAIL: $*"
  exit 1
}

# CELL MODEL
# Run-time copy of the kit's ICGx1 with its latch primitive, renamed to the LVT cell that the RTL
# instantiates. The kit's file defines each primitive twice, so only the first copy is taken.
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$kit_model" ] || fail "missing $kit_model"
mkdir -p "$out"
icg_model=$out/ICGx1_ASAP7_75t_L.v
{
  echo '`timescale 1ns/10ps'
  awk '/^primitive altos_latch /{keep=1} keep{print} keep && /^endprimitive/{exit}' "$kit_model"
  sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' "$kit_model" | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/'
} >"$icg_model"
grep -q '^module ICGx1_ASAP7_75t_L ' "$icg_model" || fail "ICGx1_ASAP7_75t_R not found in $kit_model"
grep -q '^primitive altos_latch ' "$icg_model" || fail "altos_latch not found in $kit_model"

# SOURCES
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
[ "${#rtl[@]}" -gt 0 ] || fail "no RTL files in design.json"
sources=()
for file in "${rtl[@]}"; do
  [ -f "$source_root/$file" ] || fail "missing $source_root/$file"
  sources+=("$source_root/$file")
done
models=("$root"/sim/*.v)
[ -f "${models[0]}" ] || fail "no macro models in sim/"

# COMPILE
# The testbench comes first so that its timescale covers the RTL, and the cell model last
if ! iverilog -g2012 -o "$out/reset_x.vvp" "$root/checks/reset_x.sv" "${models[@]}" "${sources[@]}" "$icg_model" \
    >"$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  fail "iverilog could not compile the design"
fi

# RUN
failed=0
for scenario in $scenarios; do
  log=$out/$scenario.log
  if ! vvp -n "$out/reset_x.vvp" +scenario="$scenario" >"$log" 2>&1; then
    cat "$log"
    fail "vvp stopped in scenario $scenario"
  fi
  grep '^FAIL ' "$log" | sed 's/^/reset_x: /' || true
  summary=$(grep "^DONE $scenario " "$log" || true)
  [ -n "$summary" ] || fail "scenario $scenario did not finish, see $log"
  [[ $summary == *" failures 0" ]] || failed=1
  grep '^note ' "$log" | sed 's/^/reset_x: /' || true
done
[ "$failed" -eq 0 ] || fail "unknown outputs or clock gates after reset, logs in $out"

echo "reset_x: pass, in $(wc -w <<<"$scenarios") scenarios st_ready, st_pass, st_busy, axi_awready, axi_wready," \
  "axi_bvalid, axi_arready, axi_rvalid and irq are known at the end of each reset and 300 cycles later," \
  "and all 19 clock gates passed a clean edge in reset"
