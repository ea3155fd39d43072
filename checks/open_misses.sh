#!/usr/bin/env bash
# Summary at the end of make signoff: the exit status of each stage, each row of the pending list
# as an open miss, and the figure that an own check printed for its key.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/hampi_cpd}
pending=${PENDING:-signoff/pending}
case $pending in
  /*) ;;
  *) pending=$root/$pending ;;
esac

# STAGE STATUS
failed=""
statuses=""
# STAGES names the steps of make signoff, whose status files it reads
stages=${STAGES:-views views-check signoff-start signoff own-checks own-faults}
for stage in $stages; do
  code=$(cat "$build/$stage.status" 2>/dev/null || echo missing)
  statuses+="${statuses:+, }$stage $code"
  [ "$code" = 0 ] || failed+="${failed:+, }$stage"
done
echo "sign-off summary: $statuses"

# LISTED MISSES
# The own checks print a listed miss as '  KEY: figure'. The newest log of make own-checks wins.
if [ ! -r "$pending" ]; then
  echo "sign-off summary: FAIL: cannot read the pending list $pending"
  exit 1
fi
logs=$(ls -t "$build"/logs/check_*.log 2>/dev/null | grep -v '_fault\.log$')
while read -r key reason; do
  [ -z "$key" ] || [ "${key:0:1}" = "#" ] && continue
  figure=""
  for log in $logs; do
    figure=$(awk -v prefix="$key: " '{ line = $0; sub(/^ +/, "", line) } index(line, prefix) == 1 { print substr(line, length(prefix) + 1); exit }' "$log")
    [ -n "$figure" ] && break
  done
  echo "sign-off summary: OPEN $key: ${figure:-$reason}"
done <"$pending"

if [ -n "$failed" ]; then
  echo "sign-off summary: FAIL in $failed. A miss that is not listed in the pending list fails the target."
  exit 1
else
  echo "sign-off summary: every miss is listed in the pending list. One that is not would fail the target."
fi
