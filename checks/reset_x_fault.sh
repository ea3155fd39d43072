#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/checks/reset_x_fault}
patch_file=$root/checks/faults/clock_gate_open.patch

fail() {
  echo "reset_x_fault: FAIL: $*"
  exit 1
}

# DAMAGED COPY
rm -rf "$out/source"
mkdir -p "$out/source"
cp -r "$root/rtl" "$out/source/rtl" || fail "cannot copy rtl/"
patch -p1 -s -d "$out/source" <"$patch_file" || fail "cannot apply $patch_file"
grep -q 'assign gate_enable = enable;' "$out/source/rtl/hcpd_clock_gate.sv" || fail "the patch left the clock gate unchanged"

# CHECK ON THE COPY
report=$("$root/checks/reset_x.sh" "$out/source" "$out/run" 2>&1)
status=$?
echo "$report"

# The check must fail, and for the right reason
[ "$status" -ne 0 ] || fail "reset_x passed with the clock gate left closed in reset"
grep -q 'could not compile\|vvp stopped\|did not finish\|missing' <<<"$report" && fail "reset_x did not run on the damaged copy"
grep -q 'st_ready.*unknown' <<<"$report" || fail "reset_x failed without naming st_ready as unknown"
echo "reset_x_fault: pass, reset_x fails on the damaged clock gate and names the unknown status outputs"
