#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-$root/build/hampi_cpd/6_place.odb}
out=${2:-$root/build/checks/scan_flush}

fail() {
  echo "scan_flush: FAIL: $*"
  exit 1
}

[ -f "$design" ] || fail "missing $design"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
mkdir -p "$out/models"

# NETLIST
# A database is written out as Verilog first
case $design in
  *.odb)
    netlist=$out/netlist.v
    echo "read_db $design" >"$out/write_netlist.tcl"
    echo "write_verilog $netlist" >>"$out/write_netlist.tcl"
    openroad -no_init -exit "$out/write_netlist.tcl" >"$out/write_netlist.log" 2>&1 ||
      fail "openroad could not write the netlist of $design, see $out/write_netlist.log"
    ;;
  *.v)
    netlist=$design
    ;;
  *)
    fail "$design is neither a database (.odb) nor a netlist (.v)"
    ;;
esac

# CELL MODELS
source "$root/checks/cell_models.sh"
macros=("$root"/sim/*.v)

# CHAINS
python3 "$root/checks/scan_chains.py" "$netlist" "${models[@]}" "${macros[@]}" >"$out/chains.txt" || {
  cat "$out/chains.txt"
  fail "the chains could not be traced in $netlist"
}
plusargs=()
while read -r word chain clock length inversions; do
  [ "$word" = chain ] || continue
  plusargs+=("+length$chain=$length" "+parity$chain=$((inversions % 2))")
done <"$out/chains.txt"
[ "${#plusargs[@]}" -eq 16 ] || fail "expected 8 chains in $out/chains.txt"

# SIMULATION
if ! iverilog -g2012 -o "$out/scan_flush.vvp" "$root/checks/scan_flush.sv" "$netlist" "${models[@]}" "${macros[@]}" \
    >"$out/compile.log" 2>&1; then
  tail -20 "$out/compile.log"
  fail "iverilog could not compile the netlist"
fi
vvp -n "$out/scan_flush.vvp" "${plusargs[@]}" >"$out/simulation.log" 2>&1 || {
  tail -20 "$out/simulation.log"
  fail "vvp stopped"
}

# VERDICT
grep '^FAIL ' "$out/simulation.log" | sed 's/^/scan_flush: /' || true
results=$(grep -c '^CHAIN ' "$out/simulation.log" || true)
[ "$results" -eq 8 ] || fail "the simulation reported $results of 8 chains, see $out/simulation.log"
if grep -q '^CHAIN .* failures [1-9]' "$out/simulation.log"; then
  fail "patterns were lost or delayed, see $out/simulation.log"
fi
if grep -q '^CHAIN .* checked 0 ' "$out/simulation.log"; then
  fail "a chain was not checked, see $out/simulation.log"
fi
awk '/^CHAIN/ {printf "  chain %s: %s flops, parity %s, %s bits checked\n", $2, $4, $6, $8}' "$out/simulation.log"
echo "scan_flush: pass, every chain of $(basename "$design") passes its pattern in exactly its length ($(awk '/^CHAIN/ {s += $4} END {print s}' "$out/simulation.log") flops)"
