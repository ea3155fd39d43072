#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -ne 4 ]; then
  echo "usage: $0 MAP ODB NEW_CELLS SCRATCH"
  exit 1
fi
map=$1
odb=$2
new_cells=$3
out=$4
status=0

fail() {
  echo "spare_coverage_fault: FAIL: $*"
  exit 1
}

miss() {
  echo "spare_coverage_fault: FAIL: $*"
  status=1
}

for file in "$map" "$odb" "$new_cells"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out" || fail "cannot write to $out"

# coverage NAME MAP: the check on one map, its log and table in the scratch folder
coverage() {
  rm -f "$out/$1.tsv"
  env ODB="$odb" MAP="$2" NEW_CELLS="$new_cells" OUT="$out/$1.tsv" \
    openroad -no_init -exit "$root/checks/spare_coverage.tcl" >"$out/$1.log" 2>&1
}

# expect NAME PATTERN MAP: the check must exit non-zero and print PATTERN
expect() {
  coverage "$1" "$3"
  local code=$?
  if [ "$code" -eq 0 ]; then
    miss "$1: the check passed on the damaged map (see $out/$1.log)"
  elif ! grep -qF -- "$2" "$out/$1.log"; then
    tail -5 "$out/$1.log"
    miss "$1: the check failed without reporting '$2' (see $out/$1.log)"
  else
    echo "spare_coverage_fault: $1 fails as it should: $(grep -m1 -F -- "$2" "$out/$1.log")"
  fi
}

# INTACT MAP
# The damage is judged against the intact map. It must agree with the database, and the type that
# loses its spares must be within the limit there, or a failure of the damaged map proves nothing.
coverage intact "$map"
grep '^spare_coverage: \(pass\|FAIL\)' "$out/intact.log" | tail -3
grep -q 'disagree with' "$out/intact.log" && fail "the intact map disagrees with the database (see $out/intact.log)"
[ -s "$out/intact.tsv" ] || fail "the check wrote no table for the intact map (see $out/intact.log)"
read -r type limit < <(awk -F'\t' 'NR > 1 && $1 == "type" && $9 != "-" && $9 + 0 <= $10 + 0 { print $5, $2, $10 }' \
  "$out/intact.tsv" | sort -k1,1nr -k2,2 | head -1 | cut -d' ' -f2-)
[ -n "${type:-}" ] || fail "no spare gate type is within its radius on the intact map (see $out/intact.tsv)"

# HOLE
# Every group within one and a half times the limit of the middle spare of the type loses that
# spare, so the start cells beside the middle spare are farther than the limit from the rest.
python3 - "$map" "$out/hole_map.tsv" "$type" "$limit" <<'EOF' || fail "the map with a hole could not be written"
import sys

source, target, family, limit = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
with open(source) as handle:
    header, *rows = [line.rstrip("\n").split("\t") for line in handle]
spares = [row for row in rows if row[2] == family]
xs = sorted(float(row[4]) for row in spares)
ys = sorted(float(row[5]) for row in spares)
middle_x, middle_y = xs[len(xs) // 2], ys[len(ys) // 2]
centre = min(spares, key=lambda row: abs(float(row[4]) - middle_x) + abs(float(row[5]) - middle_y))
centre_x, centre_y = float(centre[4]), float(centre[5])
reach = 1.5 * limit
groups = {row[6] for row in rows
          if abs(float(row[4]) - centre_x) <= reach and abs(float(row[5]) - centre_y) <= reach}
kept = [row for row in rows if not (row[2] == family and row[6] in groups)]
with open(target, "w") as handle:
    for row in [header] + kept:
        handle.write("\t".join(row) + "\n")
print(f"spare_coverage_fault: hole: {len(rows) - len(kept)} {family} spares of {len(spares)} dropped from "
      f"{len(groups)} groups within {reach:g} um of {centre[0]} ({centre_x:.3f} {centre_y:.3f})")
EOF
expect hole "spare_coverage: FAIL: $type radius is" "$out/hole_map.tsv"

# MOVED SPARE
# The first spare of the map is listed 1 um east of its place in the database.
awk -F'\t' -v OFS='\t' 'NR == 2 { $5 = sprintf("%.3f", $5 + 1.0); moved = $1 } { print } END { print moved > "/dev/stderr" }' \
  "$map" >"$out/moved_map.tsv" 2>"$out/moved_name.txt" || fail "the map with a moved spare could not be written"
moved=$(cat "$out/moved_name.txt")
echo "spare_coverage_fault: moved: $moved listed 1 um east of its centre"
expect moved "spare_coverage: FAIL: spare $moved has its centre at" "$out/moved_map.tsv"

if [ "$status" -ne 0 ]; then
  echo "spare_coverage_fault: FAIL"
  exit 1
fi
echo "spare_coverage_fault: pass, spare_coverage fails on the map with a hole in $type and on the moved spare"
