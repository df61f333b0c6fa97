#!/usr/bin/env bash
# Equivalence check of one level

set -euo pipefail

netlist=$1
folder=$2
purpose=${3:-check}
top=${LEVEL:-xfr_partition}
read -r -a clocks <<< "${CLOCKS:-clk}"
read -r -a black_boxes <<< "${BLACK_BOXES:-}"
threads=${THREADS:-4}
# Keep the budget at 600 s or more. Under about 590 s this version of the checker took another path, 45 s instead of 10 s on the partition.
budget_seconds=${BUDGET_SECONDS:-600}
equivalence=${EQUIVALENCE:-eqcheck --config}
repository=$(pwd)

# Refuse a netlist older than the database it was written beside
database=$(dirname "$netlist")/placed.odb
if [[ ! -s $netlist ]]; then
    echo "equivalence: no netlist at $netlist" >&2
    exit 1
fi
if [[ -e $database && $database -nt $netlist ]]; then
    echo "equivalence: $netlist is older than $database" >&2
    exit 1
fi

# Work in the real folder, with the inputs one level below it
# The checker refuses a path through a symbolic link and inputs in its own working folder.
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/inputs"
mkdir -p "$folder/inputs"
rm -f "$folder/job.yaml" "$folder/equivalence.log" "$folder/report.json" "$folder/run.log"
start=$SECONDS

# List the slow corner's cell and macro libraries, as the flow reads them
mapfile -t libraries < <(cd "$repository" && tclsh <<'EOF'
source flow/settings.tcl
puts [join [concat $libraries(SS) $macro_libraries] \n]
EOF
)
if [[ ${#libraries[@]} -eq 0 ]]; then
    echo "equivalence: no libraries from flow/settings.tcl (is FLOW_HOME set?)" >&2
    exit 1
fi
clock_gate_library=$(printf '%s\n' "${libraries[@]}" | grep '_SEQ_RVT_' || true)
mapfile -t macro_libraries < <(printf '%s\n' "${libraries[@]}" | grep -E 'fakeregfile_128x64|fakeram_256x128' || true)
if [[ -z $clock_gate_library || ${#macro_libraries[@]} -ne 2 ]]; then
    echo "equivalence: no clock gate library or not both macro libraries in flow/settings.tcl" >&2
    exit 1
fi

# Collect the reference options
reference_options=(--lib "$clock_gate_library")
for library in "${macro_libraries[@]}"; do
    reference_options+=(--lib "$library")
done
for box in "${black_boxes[@]}"; do
    reference_options+=(--blackbox "$box")
done

# Write the reference from the RTL, without the scan outputs
echo "equivalence: reference of $top"
gatesyn ref --top "$top" \
    "${reference_options[@]}" \
    --remove-port scan_out \
    --findings "$folder/inputs/reference.findings" \
    -o "$folder/inputs/reference.v" \
    "$repository"/rtl/*.sv > "$folder/reference.log" 2>&1 || {
    tail -20 "$folder/reference.log" >&2
    echo "equivalence: no reference written, see $folder/reference.log" >&2
    exit 1
}

# Show the findings that bear on the check
# An x, undriven net or case pragma in the RTL would call for golden_x: dont_care, which says less.
grep -E '^(x|z|undriven|init|latch|async|full_case|parallel_case|case_equality|warning|stop) ' \
    "$folder/inputs/reference.findings" | sed 's/^/equivalence: reference finding: /' || true

# Copy the netlist with scan_out made an inner wire, since the RTL ties it off
echo "equivalence: netlist $netlist"
perl -0pe '
    s/^(module \S+ \([^;]*?)\s*\bscan_out,/$1/m or s/,\s*\bscan_out\)/)/;
    s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;/$1wire$2 scan_out;/m;
' "$netlist" > "$folder/inputs/netlist.v"
if ! perl -0ne 'exit(/^module \S+ \([^;]*\bscan_out\b/m || !/^\s*wire(\s+\[\d+:\d+\])? scan_out;/m)' \
        "$folder/inputs/netlist.v"; then
    echo "equivalence: scan_out could not be taken off the netlist copy" >&2
    exit 1
fi

# Swap one gate for the fault run, so that a working check must fail
if [[ $purpose == fault ]]; then
    line=$(grep -n -m1 '^ \+AND2x2_ASAP7_75t_R ' "$folder/inputs/netlist.v" | cut -d: -f1 || true)
    if [[ -z $line ]]; then
        echo "equivalence: no AND2 gate to swap in the netlist copy" >&2
        exit 1
    fi
    sed -i "${line}s/AND2x2_ASAP7_75t_R /OR2x2_ASAP7_75t_R /" "$folder/inputs/netlist.v"
    instance=$(sed -n "${line}p" "$folder/inputs/netlist.v" | awk '{print $2}')
    echo "equivalence: fault put in, gate $instance turned from AND2 into OR2"
fi

# Write the job
# Registers are compared free, not paired, because synthesis drops registers that nothing reads and a paired job refuses that.
{
    echo "input_paths:"
    echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
    echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files:"
    printf "  - '%s'\n" "${libraries[@]}"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$(printf "'%s', " "${clocks[@]}" | sed 's/, $//')]"
    # Turn the pulse guard off with several clocks, where it gives no answer on registers compared free
    if [[ ${#clocks[@]} -gt 1 ]]; then
        echo "control_rule: off"
    fi
    echo "constants: {scan_en: 0}"
    echo "threads: $threads"
    echo "budget_wall_s: $budget_seconds"
    echo "report_json: 'report.json'"
    echo "log_file: 'equivalence.log'"
} > "$folder/job.yaml"

# Run the check
echo "equivalence: proving the netlist equal to the RTL, budget $budget_seconds s, $threads threads"
status=0
(cd "$folder" && $equivalence job.yaml) > "$folder/run.log" 2>&1 || status=$?
verdict=$(grep -m1 'Verdict:' "$folder/run.log" || echo "no verdict line, see $folder/run.log")
echo "equivalence: ${verdict#*\[eqcheck\] }"

# Report the counts
if [[ -s $folder/report.json ]]; then
    python3 - "$folder/report.json" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
counted = report.get("counted", {})
stores = counted.get("stores", [0, 0])
print(f"equivalence: {counted.get('outputs_compared', 0)} outputs and "
      f"{counted.get('box_pins_compared', 0)} macro pins compared, "
      f"{stores[0]} register bits in the RTL and {stores[1]} in the netlist, "
      f"{counted.get('instances_dropped', [0, 0])[1]} cells without outputs dropped, "
      f"{report.get('resources', {}).get('wall_s', 0):.0f} s")
EOF
fi
echo "equivalence: done in $((SECONDS - start)) s, logs in $folder"

# Pass the check on exit 0 alone, and the fault run on exit 1 alone
if [[ $purpose == fault ]]; then
    if [[ $status -eq 1 ]]; then
        echo "equivalence: the wrong netlist was found, as it must be"
        exit 0
    fi
    echo "equivalence: the wrong netlist was not found (exit $status)" >&2
    exit 1
fi
if [[ $status -ne 0 ]]; then
    echo "equivalence: failed (exit $status)" >&2
fi
exit $status
