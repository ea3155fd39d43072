#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
views=${1:?usage: views_readback_fault.sh VIEWS FINAL_DEF [OUT]}
final_def=${2:?usage: views_readback_fault.sh VIEWS FINAL_DEF [OUT]}
out=${3:-$root/build/checks/views_readback_fault}
readback="python3 $root/checks/views_readback.py"
status=0

miss() {
  echo "views_readback_fault: FAIL: $*"
  status=1
}

# Large views are linked, and a damaged view is a real copy
fresh() {
  rm -rf "$out/views"
  mkdir -p "$out/views"
  for file in "$views"/*; do
    ln -s "$(readlink -f "$file")" "$out/views/$(basename "$file")"
  done
}

own() {
  local file=$out/views/$1
  [ -L "$file" ] && cp --remove-destination "$(readlink -f "$file")" "$file"
  echo "$file"
}

# The read-back must exit non-zero with a FAIL line on the damaged item, so that a run that fails
# for another reason proves nothing
expect() {
  local name=$1 pattern=$2
  shift 2
  $readback "$out/views" --def "$final_def" "$@" >"$out/$name.log" 2>&1
  local code=$?
  local line
  line=$(grep -E -m1 "^FAIL $pattern" "$out/$name.log")
  if [ "$code" -eq 0 ]; then
    miss "$name: the read-back passed on the damaged views (see $out/$name.log)"
  elif [ -z "$line" ]; then
    grep "^FAIL" "$out/$name.log" | head -3
    miss "$name: the read-back failed without a FAIL line on '$pattern' (see $out/$name.log)"
  else
    echo "views_readback_fault: $name fails as it should: ${line:0:220}"
  fi
}

# Python edit of one view: edit FILE 'CODE', with the text in t
edit() {
  local file
  file=$(own "$1")
  python3 - "$file" "$2" <<'EOF' || miss "cannot damage $1"
import re, sys
path, code = sys.argv[1], sys.argv[2]
t = open(path).read()
before = t
exec(code)
if t == before:
    sys.exit(f"the damage left {path} unchanged")
open(path, "w").write(t)
EOF
}

mkdir -p "$out"

# BASELINE
fresh
$readback "$out/views" --def "$final_def" >"$out/baseline.log" 2>&1 || {
  grep "^FAIL" "$out/baseline.log"
  echo "views_readback_fault: FAIL: the read-back fails on the undamaged views, so no fault run proves anything"
  exit 1
}

# ABSTRACT
fresh
edit hampi_cpd.lef 't = re.sub(r"  PIN scan_in\[3\]\n.*?  END scan_in\[3\]\n", "", t, flags=re.S)'
expect lef_pin_dropped "LEF pins: .*scan_in\[3\] not in the LEF"

fresh
edit hampi_cpd.lef 't = re.sub(r"(RECT  0 0 22.056 174.96 ;)", r"RECT  0 0 22.056 172 ;", t, count=1)'
expect lef_obstruction_shortened "LEF obstructions: M5 open away from pins"

fresh
edit hampi_cpd.lef 't = t.replace("  OBS\n", "  OBS\n    LAYER M8 ;\n     RECT  0 0 256.068 174.96 ;\n", 1)'
expect lef_obstruction_on_m8 "LEF obstructions: M8 has 1 obstructions"

fresh
edit hampi_cpd.lef 't = re.sub(r"(PIN smp_valid\n(?:.*\n){3}\s+LAYER) M4", r"\1 M5", t, count=1)'
expect lef_pin_layer "LEF pin edges and layers: .*smp_valid on M5"

fresh
edit hampi_cpd.lef 't = re.sub(r"(PIN scan_in\[2\]\n(?:.*\n){4}\s+RECT\s+)\S+ (\S+) \S+ ", r"\g<1>37.2 \2 37.224 ", t, count=1)'
expect lef_scan_order "LEF pin placement: .*NOT in order"

fresh
edit hampi_cpd.lef 't = re.sub(r"(PIN VDD\n(?:.*\n){3}\s+LAYER) M7", r"\1 M6", t, count=1)'
expect lef_supply_layer "LEF supply pins: VDD .* on M6"

fresh
edit hampi_cpd.lef 't = t.replace("  CLASS BLOCK ;\n", "  CLASS BLOCK ;\n  PROPERTY unknown 1 ;\n", 1)'
expect lef_unread_line "inputs: .*unread line: PROPERTY"

# LIBERTY
fresh
edit hampi_cpd_SS.lib 't = re.sub(r"\n\s*pg_pin \(VSS\) \{[^}]*\}", "", t, count=1)'
expect liberty_pg_pin_removed "hampi_cpd_SS.lib supply pins: .*pg_pin VSS missing"

fresh
edit hampi_cpd_SS.lib 't = t.replace("related_pin : \"clk\";", "related_pin : \"clock\";", 1)'
expect liberty_tool_warning "hampi_cpd_SS.lib tools: OpenSTA exit 0, [1-9][0-9]* warnings or errors"

fresh
edit hampi_cpd_FF.lib 't = re.sub(r"area : [0-9.]+;", "area : 23558.102 ", t, count=1)'
expect liberty_area_semicolon "hampi_cpd_FF.lib read: .*not closed by a semicolon"

fresh
edit hampi_cpd_FF.lib 't = re.sub(r"area : [0-9.]+;", "area : 23558.102;", t, count=1)'
expect liberty_cell_area "hampi_cpd_FF.lib header and area: .*area 23558.102"

fresh
edit hampi_cpd_SS.lib 't = re.sub(r"(pin\(\"smp_valid\"\) \{.*?)timing\(\) \{\s*related_pin : \"clk\";\s*timing_type : setup_rising;.*?\n      \}\n", r"\1", t, count=1, flags=re.S)'
expect liberty_arc_removed "hampi_cpd_SS.lib arcs \(func\): .*smp_valid setup_rising on clk"

fresh
cp --remove-destination "$(readlink -f "$views/hampi_cpd_SS.lib")" "$out/views/hampi_cpd_FF.lib"
edit hampi_cpd_FF.lib 't = t.replace("library (hampi_cpd_SS)", "library (hampi_cpd_FF)", 1)'
expect liberty_ff_not_faster "Liberty func FF faster than SS: .* [1-9][0-9]* not faster"

# CONSTRAINTS
fresh
edit hampi_cpd_func_FF.sdc 't = re.sub(r"\nset_output_delay [^\n]*\[get_ports \{irq\}\]", "", t)'
expect sdc_port_dropped "hampi_cpd_func_FF.sdc: .*2 not handed off: irq set_output_delay"

fresh
edit hampi_cpd_scan_shift_SS.sdc 't = re.sub(r"(\nset_input_delay \S+ -clock \[get_clocks \{clk\}\] -max )", r"\1-reference_pin [get_pins {u/CLK}] ", t, count=1)'
expect sdc_reference_pin "hampi_cpd_scan_shift_SS.sdc: .*reference pin is left"

# FILES
fresh
rm "$out/views/hampi_cpd.gds"
expect gds_missing "files: .*missing hampi_cpd.gds"

fresh
rm -f "$out/views/hampi_cpd_scan_shift_SS.lib"
expect shift_views_required "files: .*missing hampi_cpd_scan_shift_SS.lib" --require-shift

# SPARE MAP
fresh
rm -f "$out/views/hampi_cpd_spares.tsv"
expect spare_map_required "files: .*missing hampi_cpd_spares.tsv" --require-spares

fresh
edit hampi_cpd_spares.tsv 't = t.replace("SDFHx1_ASAP7_75t_R", "SDFHx2_ASAP7_75t_R", 1)'
expect spare_map_master "spare map: .*differing: spare_ff"

rm -rf "$out/views"
exit $status
