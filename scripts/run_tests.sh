#!/usr/bin/env bash
# Project test suite
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
rm -f "$out/steps" "$out"/*.result
suite_start=$SECONDS

# Cores of the function lane, beside the flow's 4 threads
function_jobs=${FUNCTION_JOBS:-8}

# Run one named step, with its log and result in the output folder
step() {
  local name=$1
  shift
  echo "$name" >> "$out/steps"
  echo "=== $name: $*"
  local start=$SECONDS
  local result=failed
  if "$@" > "$out/$name.log" 2>&1; then
    result=passed
  fi
  echo "$result $((SECONDS - start))" > "$out/$name.result"
  echo "--- $name $result in $((SECONDS - start)) s"
}

# Function at both levels, in a lane of its own
# The bench, mutants and coverage take most of the suite's time and read none of the flow's results,
# so they run in the background while the flow goes on.
(
  step function-top signoff run signoff/tanana_xfr.toml -j "$function_jobs" \
    --only lock,design,bench,mutants,coverage --out "$out/signoff-top"
  step function-partition signoff run signoff/xfr_partition.toml -j "$function_jobs" \
    --only lock,design,bench,mutants,coverage --out "$out/signoff-partition"
) &
function_lane=$!

# Reference model and floorplan check
step model python3 -m pytest -q tests

# Partition flow through placement, then equivalence with the RTL
step place-partition make place-partition abstract-partition
step equiv-partition make equiv-partition
step equiv-partition-fault make equiv-partition-fault

# Constraints, taps, floorplan and scan targets of the placed partition
step early-partition signoff run signoff/xfr_partition.toml -j 4 --early build/partition/placed.def \
  --out "$out/early-partition"
step floorplan-partition make check-floorplan-partition

# Top on the placed partition's abstract
# CI routes no partition, so the top is judged on its synthesized netlist and held to the floorplan
# targets at its floorplan. Its placement and scan chains are checked in make signoff.
step synth-top make synth-top
step equiv-top make equiv-top
step equiv-top-fault make equiv-top-fault
step early-top signoff run signoff/tanana_xfr.toml -j 4 -D partition_views=build/partition \
  --early build/top/synth/tanana_xfr.v --out "$out/early-top"
step floorplan-top make check-floorplan-top-abstract

# Count every step once both lanes are done
lane_status=0
wait "$function_lane" || lane_status=$?
passed=0
failed=0
failures=()
echo
while read -r name; do
  result=missing
  seconds=0
  if [ -f "$out/$name.result" ]; then
    read -r result seconds < "$out/$name.result"
  fi
  if [ "$result" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
  printf '%-24s %-8s %6d s\n' "$name" "$result" "$seconds"
done < "$out/steps"
if [ "$lane_status" -ne 0 ]; then
  failed=$((failed + 1))
  failures+=("function-lane")
  echo "the function lane ended with status $lane_status"
fi

# Show the end of each failed step's log
for name in "${failures[@]}"; do
  if [ -f "$out/$name.log" ]; then
    echo
    echo "--- last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log"
  fi
done

echo
echo "suite took $((SECONDS - suite_start)) s"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
