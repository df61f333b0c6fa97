# Partition routing

source flow/partition/corners.tcl
source flow/partition/insertion.tcl
set results $::env(RESULTS)
read_db $results/cts.odb
set mode func
set scan_enable_free 1
set clock_tree_built 1
read_sdc constraints/xfr_partition.sdc
source $layer_rc_script
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $results/reports
file mkdir $reports

# Stop where a global route leaves overflow, which the router lists in its congestion report
# The router itself goes on where demand exceeds only the adjusted capacity.
proc stop_on_overflow {report} {
    if {[file exists $report] && [file size $report] > 0} {
        error "Global route left overflow, listed in $report"
    }
}

# Route globally
file delete $reports/congestion.rpt $reports/congestion_repaired.rpt
global_route -congestion_report_file $reports/congestion.rpt -verbose
stop_on_overflow $reports/congestion.rpt
puts "Global route: no overflow"

# Repair timing on the global routes at both corners, with the margins of the clock tree stage
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
set setup_margin 10
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
stop_on_overflow $reports/congestion_repaired.rpt

# Report the estimated slack after repair, and save
estimate_parasitics -global_routing
with_output_to_variable global_route_slack {
    report_worst_slack -max
    report_worst_slack -min
}
puts $global_route_slack
write_db $results/global_route.odb

# Repair antennas on the global routes
# The kit's technology LEF holds no antenna rules, so both steps find nothing while that stays so.
repair_antennas
check_antennas -report_file $reports/antennas.txt

# Fill the rows before detailed routing, so that the router sees the decaps' M1 obstructions
# Each flavour needs its own fillers, because a gap takes the threshold implant of the cells beside it.
set fillers {}
foreach flavour $flavours {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
check_placement

# Route in detail
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Save the database and DEF for sign-off before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def

# Write the netlist for the top without taps, fillers and decaps, which have no timing view
set physical_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        lappend physical_cells [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical_cells] $results/final.v

# Extract parasitics and time both corners with them
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/final.spef
read_spef $results/final.spef

# Report the worst and total negative slack of each corner and side
proc slack_summary {corner side} {
    with_output_to_variable worst_text { report_checks -path_delay $side -scene $corner -format end -group_path_count 1 }
    with_output_to_variable failing_text {
        report_checks -path_delay $side -scene $corner -format end -group_path_count 100000 -endpoint_path_count 1 -slack_max 0
    }
    # Take the least over the path groups, since a bounded straight path reports in a group of its own
    set worst ""
    foreach {line slack} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $worst_text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    set total 0.0
    set count 0
    foreach {line slack} [regexp -all -inline -line {(-?[0-9.]+) \(VIOLATED\)$} $failing_text] {
        set total [expr {$total + $slack}]
        incr count
    }
    format "%s %s: worst %.1f ps, total %.1f ps over %d endpoints" $corner [dict get {max setup min hold} $side] $worst $total $count
}
set summary [open $reports/route_summary.txt w]
puts $summary "Global route: no overflow, estimated after repair: [join [split [string trim $global_route_slack] \n] {, }]"
foreach corner {SS FF} {
    foreach side {max min} {
        set line [slack_summary $corner $side]
        puts $summary $line
        puts "Route: $line"
    }
    report_checks -path_delay max -scene $corner -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/route_setup_$corner.txt
    report_checks -path_delay min -scene $corner -group_path_count 20 -digits 1 > $reports/route_hold_$corner.txt
}

# Report the tree on the routed wires
puts $summary "Clock tree: [report_insertion $reports/route_insertion.txt {SS FF}]"
report_clock_skew > $reports/route_skew.txt
report_clock_skew -hold >> $reports/route_skew.txt

# Report routing violations, area and the share of hold buffers
set violations [regexp -all {violation type} [read [set drc_file [open $reports/route_drc.rpt]]]]
close $drc_file
puts $summary "Routing violations: $violations"
with_output_to_variable area_text { report_design_area }
puts $summary [string trim $area_text]
set cell_area 0.0
set hold_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}
puts $summary [format "Hold buffers: %.1f um2 of %.1f um2 of standard cells, %.1f%%" $hold_area $cell_area [expr {100 * $hold_area / $cell_area}]]
close $summary
report_cell_usage -verbose > $reports/route_cells.txt
