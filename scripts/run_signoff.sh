#!/usr/bin/env bash
# Full sign-off of both levels
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/signoff
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one named step and count it, going on after a failure
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s, see $out/$name.log"
  fi
}

# Partition to GDS and its views, then its sign-off
step layout-partition make gds-partition views-partition handoff-views-partition
step signoff-partition signoff run signoff/xfr_partition.toml -j 4 --out "$out/xfr_partition"

# Top to GDS, then its sign-off
step layout-top make gds-top
step signoff-top signoff run signoff/tanana_xfr.toml -j 4 --out "$out/tanana_xfr"

# Own checks of targets that sign-off does not measure, with the floorplan and scan chains of both placed levels
step floorplan make check-floorplan-partition check-floorplan-top
step checks make checks
step flat-timing make flat-timing
step clock-report make clock-report

# The partition against its allocation and against the budgets measured on this top
step allocation-check make allocation-check
step budget-check make budget-check

# How far the macros' derates may move, the top's buffer census and its power by class
step macro-derate make macro-derate
step power-report make power-report

# Hand-off views of both levels, with their manifest
step handoff make handoff

echo
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
