#!/usr/bin/env bash
# The sources of release 1.2: a copy of the release sources with the patches of eco/total applied
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:?usage: make_copy.sh OUT_DIR}
cd "$root"

fail() {
  echo "make_copy: FAIL: $*"
  exit 1
}

command -v patch >/dev/null || fail "missing tool: patch"
fresh=$out/src.new
rm -rf "$fresh"
mkdir -p "$fresh"
cp -r rtl model tests tb doc sim design.json "$fresh"/
rm -rf "$fresh"/model/__pycache__ "$fresh"/tests/__pycache__

# PATCHES
for file in eco/total/*.patch; do
  [ -f "$file" ] || fail "no patches in eco/total"
  patch -s -p1 -d "$fresh" --no-backup-if-mismatch <"$file" || fail "$file does not apply"
done
find "$fresh" -name '*.orig' -o -name '*.rej' | grep -q . && fail "a patch left .orig or .rej files"

# DESIGN FILE FOR THE SIGN-OFF COMMAND
# The copy's own design.json counts from the copy. The sign-off command counts paths from the
# project's root, so it gets a second file with the copy's path in front and the cases named.
python3 - "$fresh" "${out#./}/src" >"$fresh.design.json" <<'PYTHON' || fail "cannot write the design file"
import json
import sys

fresh, prefix = sys.argv[1], sys.argv[2]
design = json.load(open(f"{fresh}/design.json"))
design["files"] = [f"{prefix}/{path}" for path in design["files"]]
bench = design["bench"]
bench["files"] = [f"{prefix}/{path}" for path in bench["files"]]
bench["data"] = [f"{prefix}/{path}" for path in bench["data"]]
bench["plusargs"] = [f"{args} +cases={prefix}/tests/cases" for args in bench["plusargs"]]
for key in ("spec", "model"):
    design[key] = f"{prefix}/{design[key]}"
json.dump(design, sys.stdout, indent=2)
print()
PYTHON

# Replaced only when its content differs, so that a stage is not redone for a new date alone
if [ -d "$out/src" ] && diff -r -q -x __pycache__ "$fresh" "$out/src" >/dev/null && cmp -s "$fresh.design.json" "$out/design.json"; then
  rm -rf "$fresh" "$fresh.design.json"
  echo "make_copy: $out/src unchanged"
else
  rm -rf "$out/src"
  mv "$fresh" "$out/src"
  mv "$fresh.design.json" "$out/design.json"
  echo "make_copy: $out/src written"
fi
