#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "views_timing_fault: FAIL: $*"
  exit 1
}

for name in MODE CORNER VIEWS NETLIST SPEF; do
  [ -n "${!name:-}" ] || fail "set $name"
done
if [ "$MODE" = func ]; then
  lib=hampi_cpd_$CORNER.lib
else
  lib=hampi_cpd_${MODE}_$CORNER.lib
fi
sdc=hampi_cpd_${MODE}_$CORNER.sdc
for file in "$VIEWS/$lib" "$VIEWS/$sdc"; do
  [ -f "$file" ] || fail "missing $file"
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# DAMAGED COPY
# The first input with a single setup arc gets that arc 20 ps lower, so its view slack reads 20 ps too good.
cp "$VIEWS/$lib" "$VIEWS/$sdc" "$work/" || fail "cannot copy the views to $work"
port=$(python3 - "$work/$lib" <<'EOF'
import re
import sys

path = sys.argv[1]
text = open(path).read()
pins = list(re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text))
for number, pin in enumerate(pins):
    end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
    body = text[pin.end():end]
    arcs = list(re.finditer(r"timing_type : setup_rising;(.*?)\n\s*\}\n\s*\}", body, re.S))
    if len(arcs) != 1:
        continue
    lowered = re.sub(r'values\("([-\d.]+)"\)', lambda value: f'values("{float(value.group(1)) - 20:.5f}")', arcs[0].group(1))
    start = pin.end() + arcs[0].start(1)
    text = text[:start] + lowered + text[pin.end() + arcs[0].end(1):]
    open(path, "w").write(text)
    print(pin.group(1))
    break
else:
    sys.exit("no input with a single setup arc")
EOF
) || fail "cannot damage $lib"
[ -n "$port" ] || fail "no arc was lowered in $lib"

# CHECK ON THE COPY
report=$(env VIEWS="$work" OUT="$work/check" sta -no_init -exit "$root/checks/views_timing.tcl" 2>&1)
status=$?
echo "$report" | grep -F -e "FAIL" -e "PASS" -e "$port setup"

# The check must fail, and for the lowered arc
[ "$status" -ne 0 ] || fail "views_timing passed with the setup arc of $port 20 ps low"
grep -q "session stopped\|cannot read\|missing" <<<"$report" && fail "views_timing did not run on the damaged copy"
grep -F "$port setup" <<<"$report" | grep -q "better than flat" || fail "views_timing failed without naming the setup of $port"
echo "views_timing_fault: pass, views_timing fails on $lib with the setup arc of $port 20 ps low"
