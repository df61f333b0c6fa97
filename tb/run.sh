#!/usr/bin/env bash
# Top-level testbench runs
set -u

cd "$(dirname "$0")/.."
build=build/tb

# Take the output folder from --build DIR, wherever it stands
arguments_left=()
while [ $# -gt 0 ]; do
  if [ "$1" = "--build" ]; then
    build="${2:?usage: tb/run.sh [--build DIR] ...}"
    shift 2
  else
    arguments_left+=("$1")
    shift
  fi
done
set -- "${arguments_left[@]+"${arguments_left[@]}"}"

runs=(
  "+test=workload"
  "+test=latency"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=random +seed=3"
  "+test=random +seed=4"
  "+test=directed"
  "+test=reset_core"
  "+test=reset_fabric"
  "+test=ahb"
  "+test=ahb_reset"
)
period_ns=0.84

# Collect the file list: design, memory models, then the bench
mkdir -p "$build/logs"
{
  echo "--timescale 1ns/1ps"
  ls rtl/*.sv
  ls macros/*.sv
  echo "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  cat tb/bench.f
} > "$build/files.f"

# Run one test in the four-state simulator instead, with the command from the tool settings
if [ "${1:-}" = "--four-state" ]; then
  test="${2:?usage: tb/run.sh --four-state TEST [SEED]}"
  seed="${3:-1}"
  simulate=$(sed -n 's/^SIMULATE *= *//p' tools/tools.mk | sed 's/\$(THREADS)/4/g')
  if [ -z "$simulate" ]; then
    echo "no SIMULATE command in tools/tools.mk"
    echo "0 passed, 1 failed"
    exit 1
  fi
  echo "simulator run: +test=$test +seed=$seed"
  log="$build/logs/simulator_$test.log"
  # shellcheck disable=SC2086
  $simulate -f "$build/files.f" --top tanana_xfr_tb --seed "$seed" "+test=$test" "+seed=$seed" \
    "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  grep -E "^\[|^FIGURE|^STAT|BENCH" "$log"
  last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "0 passed, 1 failed"
  exit 1
fi

# Choose the start state: zeros, random, ones, or all three in turn
starts=(zeros)
start_seed=1
while [ $# -gt 0 ]; do
  case "$1" in
    --start)
      case "${2:-}" in
        zeros|random|ones) starts=("$2") ;;
        all) starts=(zeros random ones) ;;
        *) echo "usage: tb/run.sh [--build DIR] [--start zeros|random|ones|all] [--start-seed N]"; exit 1 ;;
      esac
      shift 2
      ;;
    --start-seed)
      start_seed="${2:?usage: tb/run.sh [--build DIR] [--start zeros|random|ones|all] [--start-seed N]}"
      shift 2
      ;;
    *)
      echo "usage: tb/run.sh [--build DIR] [--start zeros|random|ones|all] [--start-seed N]"
      exit 1
      ;;
  esac
done

# Build once, with the design's and the bench's assertions
echo "building the bench in $build/obj"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique \
    --top-module tanana_xfr_tb \
    -Mdir "$build/obj" -f "$build/files.f" -j 4 > "$build/logs/build.log" 2>&1; then
  tail -n 30 "$build/logs/build.log"
  echo "build failed"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run every plusargs entry as sign-off does, with the clock period last, from each start state
passed=0
failed=0
for start_state in "${starts[@]}"; do
  case "$start_state" in
    zeros) initial="+verilator+rand+reset+0 +verilator+seed+1" ;;
    random) initial="+verilator+rand+reset+2 +verilator+seed+$start_seed" ;;
    ones) initial="+verilator+rand+reset+1 +verilator+seed+1" ;;
  esac
  echo "start state: $start_state ($initial)"
  total_start=$(date +%s.%N)
  for arguments in "${runs[@]}"; do
    name=$(echo "$arguments" | sed 's/+//g; s/ /,/g')
    log="$build/logs/$start_state.$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 120 "$build/obj/Vtanana_xfr_tb" $initial $arguments "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    # take the last line before the simulator's closing report
    last=$(grep -v -E '^- (Verilator|S i m u l a t i o n|.*: Verilog \$finish)' "$log" | grep -v '^FIGURE' | grep -v '^[[:space:]]*$' | tail -n 1 | tr -d '\r')
    figures=$(grep "^FIGURE" "$log" | tr '\n' ' ')
    if grep -q -E "BENCH FAIL|%Error|%Fatal" "$log" || [ "$last" != "BENCH PASS" ]; then
      failed=$((failed + 1))
      if [ "$status" -eq 124 ]; then
        reason="did not finish"
      else
        reason=$(grep -m 1 -E "BENCH FAIL|%Error|%Fatal" "$log" || tail -n 1 "$log")
      fi
      printf "FAIL  %-22s %6.2f s  %s\n" "$name" "$seconds" "$reason"
    else
      passed=$((passed + 1))
      printf "pass  %-22s %6.2f s  %s\n" "$name" "$seconds" "$figures"
    fi
  done
  total=$(echo "$(date +%s.%N) - $total_start" | bc)
  printf "all runs from %s took %.1f s\n" "$start_state" "$total"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
