# Top timing ECO on the routed database

source flow/top/corners.tcl
source flow/top/insertion.tcl
source flow/top/summary.tcl
read_db $results/routed.odb

# Time the extracted wires of the routed top
# They are read ahead of the constraints, because the port delays count from the register nearest the
# mean clock arrival, and that register is chosen when the constraints are read: without wires it was one
# 13 ps early at FF, and the repair then took every input port 8 ps short of its hold margin.
foreach corner {SS FF} {
    read_spef -corner $corner $results/routed.spef
}
set mode func
set scan_enable_free 1
set clock_tree_built 1
read_sdc constraints/tanana_xfr.sdc
source flow/top/layout_constraints.tcl
source $layer_rc_script
set_dont_use $layout_dont_use
set_opt_config -keep_port_buffers 1
set_routing_layers -signal M2-[lindex [split $top_signal_layers -] 1] -clock $top_clock_layers
set reports $results/reports
file mkdir $reports
set partition_results build/partition
if {[info exists ::env(PARTITION_RESULTS)]} {
    set partition_results $::env(PARTITION_RESULTS)
}
set latency [partition_latency $partition_results {SS FF}]
set summary [open $reports/eco_summary.txt w]

report_corners eco_before $reports $summary

# Note every cell as it stands
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Take out the fillers, and open the global routes for the edits
remove_fillers
global_route -start_incremental

# Repair setup, then hold, on the extracted wires
# The margins are those of the clock tree stage. The clock network stays held.
set setup_margin 10
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize only the new and resized cells
# Cells that the repair left alone are locked, so their wires stay valid.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
puts $summary "ECO: [llength $changed] new or resized cells"
puts "ECO: [llength $changed] new or resized cells"

# Remove the wires of every net on a changed cell
# The router then routes them again from the updated global routes.
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts $summary "ECO: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Fill the rows again and route the changed nets
set fillers {}
foreach flavour $flavours {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
check_placement
set top_layer [lindex [split $top_signal_layers -] 1]
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
global_connect

# Save the database, and the DEF and netlist for sign-off and the GDS
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# Extract again and report each corner
extract_parasitics -ext_model_file $extraction_rules -allow_connection_faults
write_spef $results/final.spef
foreach corner {SS FF} {
    read_spef -corner $corner $results/final.spef
}
report_corners eco $reports $summary
puts $summary "Clock tree: [report_insertion $reports/eco_insertion.txt {SS FF} $latency figures]"
set drc_channel [open $reports/eco_drc.rpt]
set violations [regexp -all {violation type} [read $drc_channel]]
close $drc_channel
puts $summary "Routing violations: $violations"
with_output_to_variable area_text { report_design_area }
puts $summary [string trim $area_text]
puts $summary [hold_buffer_share]
close $summary
report_cell_usage -verbose > $reports/eco_cells.txt
report_checks -path_delay max -corner SS -group_path_count 20 -format end > $reports/eco_setup_SS.txt
report_checks -path_delay min -corner FF -group_path_count 20 -format end > $reports/eco_hold_FF.txt
