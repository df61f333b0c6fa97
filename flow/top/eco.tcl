# Top timing ECO on the routed database

source flow/top/corners.tcl
source flow/top/insertion.tcl
source flow/top/summary.tcl
read_db $results/routed.odb

# Time the extracted wires of the routed top
# They are read ahead of the constraints, because the port delays count from the register nearest the
# mean clock arrival, and that register is chosen when the constraints are read, as sign-off chooses it
# on its extracted wires.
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

# Split each register clock leaf whose far sinks see too slow an edge
# Sign-off bounds the edge at the flops' clock pins at TT to 60 ps, and this session times SS and FF, where
# the routed leaves read about 1.08 times their TT edge. A leaf whose worst sink reads over 62 ps at SS
# gets a second driver of its own cell, fed from the same net and standing at the centre of the half of
# its sinks that lies farther from the first driver, so both halves keep the same number of stages.
# The new leaf net is held as the clock tree's nets are. The split follows the repair, since this session
# would time the two changed leaves without wires, so the paths of the moved flops are not repaired again.
set clock_slew_bound 62
set leaf_slews [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_names} {
        continue
    }
    set slew [get_property $pin slew_max]
    set net_name [get_full_name [get_nets -of_objects $pin]]
    if {$slew > $clock_slew_bound && (![dict exists $leaf_slews $net_name] || [dict get $leaf_slews $net_name] < $slew)} {
        dict set leaf_slews $net_name $slew
    }
}
proc centre {group} {
    set n [llength $group]
    list [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double($n))}] \
        [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double($n))}]
}
set split_leaves {}
set split_index 0
dict for {net_name slew} $leaf_slews {
    set leaf [$block findNet $net_name]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        error "clock leaf $net_name reads [format %.1f $slew] ps at SS, but no buffer drives it"
    }
    set driver_inst [$driver getInst]
    set feed [[$driver_inst findITerm A] getNet]
    lassign [$driver_inst getLocation] driver_x driver_y
    set sinks {}
    foreach iterm [$leaf getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $x $y $iterm]
        }
    }
    if {[llength $sinks] < 2} {
        error "clock leaf $net_name reads [format %.1f $slew] ps at SS with a single sink"
    }
    # Halve the sinks across the longer side of their box, and move the half farther from the driver
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set driver_position [expr {$axis == 0 ? $driver_x : $driver_y}]
    set low_gap [expr {abs([lindex [centre $low] $axis] - $driver_position)}]
    set high_gap [expr {abs([lindex [centre $high] $axis] - $driver_position)}]
    set moved [expr {$high_gap >= $low_gap ? $high : $low}]
    set name clkbuf_split_$split_index
    incr split_index
    set new_inst [odb::dbInst_create $block [$driver_inst getMaster] $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    if {[$leaf getNonDefaultRule] ne "NULL"} {
        $new_net setNonDefaultRule [$leaf getNonDefaultRule]
    }
    # The tree's nets are held, so the hold is lifted while the pins move
    set held [list [$feed isDoNotTouch] [$leaf isDoNotTouch]]
    $feed setDoNotTouch 0
    $leaf setDoNotTouch 0
    [$new_inst findITerm A] connect $feed
    [$new_inst findITerm Y] connect $new_net
    foreach sink $moved {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $new_net
    }
    $feed setDoNotTouch [lindex $held 0]
    $leaf setDoNotTouch [lindex $held 1]
    $new_inst setLocation {*}[centre $moved]
    $new_inst setPlacementStatus PLACED
    $new_net setDoNotTouch 1
    lappend split_leaves $leaf
    set line [format "ECO: clock leaf %s read %.1f ps at SS; %d of its %d sinks moved to %s" $net_name $slew \
        [llength $moved] [llength $sinks] $name]
    puts $summary $line
    puts $line
}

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
foreach net $split_leaves {
    dict set touched [$net getName] $net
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
