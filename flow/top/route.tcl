# Top routing

source flow/top/corners.tcl
source flow/top/insertion.tcl
source flow/top/summary.tcl
source flow/top/cuts.tcl
read_db $results/cts.odb
source $layer_rc_script

# Estimate the wires ahead of the constraints, priced as the clock tree stage priced them
# The port delays count from the register nearest the mean clock arrival, chosen when the constraints
# are read, so the wires must be there to choose it as the clock tree stage did.
set_wire_rc -signal -layers $signal_estimate_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set mode func
set scan_enable_free 1
set clock_tree_built 1
read_sdc constraints/tanana_xfr.sdc
source flow/top/layout_constraints.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal M2-[lindex [split $top_signal_layers -] 1] -clock $top_clock_layers
set reports $results/reports
file mkdir $reports
set partition_results build/partition
if {[info exists ::env(PARTITION_RESULTS)]} {
    set partition_results $::env(PARTITION_RESULTS)
}
set latency [partition_latency $partition_results {SS FF}]

# Sum the overflow in a congestion report
proc overflow_summary {file_name} {
    set channel [open $file_name]
    set text [read $channel]
    close $channel
    set edges 0
    set tracks 0
    foreach {line kind congestion} [regexp -all -inline {violation type: (\w+) congestion\s+(?:srcs:[^\n]*\s+)?comment: [^\n]*congestion:(\d+)} $text] {
        incr edges
        incr tracks $congestion
    }
    format "%d gcell edges over capacity, by %d tracks in all" $edges $tracks
}

# Route globally, and stop on any overflow
# Detailed routing is started only on a congestion-free global route, so a placement that leaves any
# edge over capacity is fixed at the placement rather than left to the router.
set summary [open $reports/route_summary.txt w]
file delete $reports/congestion.rpt
if {[catch {global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose} message]} {
    error $message
}
set line "Global route: [write_cut_report $reports/cut_nets.txt]"
puts $summary $line
puts $line
if {[file exists $reports/congestion.rpt]} {
    set overflow [overflow_summary $reports/congestion.rpt]
    regexp {by (\d+) tracks} $overflow -> short_tracks
    if {$short_tracks > 0} {
        puts $summary "Global route: overflow remains, $overflow"
        close $summary
        write_db $results/global_route.odb
        error "global routing left overflow, $overflow"
    }
}
puts $summary "Global route: converged without overflow"

# Judge timing on the global routes
# Repair waits for the extracted wires. On the global routes the bank reads to the push stations
# read up to 250 ps worse than after extraction, and the repair made for them crowded the hub's
# ends until global routing failed.
estimate_parasitics -global_routing
foreach corner {SS FF} {
    foreach side {max min} {
        set line [slack_summary $corner $side]
        puts $summary "Global route: $line"
        puts "Global route: $line"
    }
}
write_db $results/global_route.odb

# Check that the macros stand where the macro placement command would put them
# The router finds no way into the pins of a bank or partition that stands off its tracks, and the
# macro placement command puts a macro on them. A macro that it would move stops the stage, because
# the power grid's vias to its stripes were made where it stands, so the floorplan has to place it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set before [list [$box xMin] [$box yMin]]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}]] \
        -orientation [$inst getOrient]
    $inst setPlacementStatus $status
    set box [$inst getBBox]
    if {[list [$box xMin] [$box yMin]] ne $before} {
        error "[$inst getName] is off the routing tracks: place it with place_macro in the floorplan"
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Repair antennas on the global routes
# The kit's technology LEF holds no antenna rules, so both steps find nothing while that stays so.
repair_antennas
check_antennas -report_file $reports/antennas.txt

# Fill the rows before detailed routing, so that the router sees the decaps' M1 obstructions
# Each flavour has its own fillers, because a gap takes the threshold implant of the cells beside it.
set fillers {}
foreach flavour $flavours {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
check_placement

# Route in detail
set top_layer [lindex [split $top_signal_layers -] 1]
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1

# Save the routed database under a name of its own before the checks
# A failed stage loses its targets, and this copy keeps what the router left for diagnosis.
write_db $results/detailed_route.odb

# Extract parasitics and read them into each corner
# Shorts left by the router would stop the extraction, so it goes on past them, and their nets'
# parasitics are only estimates until the layout is clean. The violation count below says how many.
extract_parasitics -ext_model_file $extraction_rules -allow_connection_faults
write_spef $results/routed.spef
foreach corner {SS FF} {
    read_spef -corner $corner $results/routed.spef
}

# Report setup and hold of each corner on the extracted wires
report_corners route $reports $summary

# Report the clock tree on the routed wires
puts $summary "Clock tree: [report_insertion $reports/route_insertion.txt {SS FF} $latency figures]"
report_clock_skew -include_internal_latency > $reports/route_skew.txt
report_clock_skew -hold -include_internal_latency >> $reports/route_skew.txt

# Report routing violations, area and the share of hold buffers
set drc_channel [open $reports/route_drc.rpt]
set violations [regexp -all {violation type} [read $drc_channel]]
close $drc_channel
puts $summary "Routing violations: $violations"
with_output_to_variable area_text { report_design_area }
puts $summary [string trim $area_text]
puts $summary [hold_buffer_share]
close $summary
report_cell_usage -verbose > $reports/route_cells.txt

# Keep the routed database for the ECO, with any routing violations left
# A layout with violations goes on to the GDS and sign-off, where they are reported as misses.
if {$violations > 0} {
    puts "Route: detailed routing left $violations violations, listed in $reports/route_drc.rpt"
}
write_db $results/routed.odb
