# Top placement regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the logic that feeds only these registers
# The cone behind their data pins stops at registers, macros and ports, and takes a gate only when
# all its loads lie inside, so logic shared with other registers stays free.
proc input_logic {registers} {
    set inside [dict create]
    foreach inst $registers {
        dict set inside [$inst getName] 1
    }
    set found {}
    set frontier [lmap inst $registers {$inst findITerm D}]
    while {[llength $frontier]} {
        set next {}
        foreach iterm $frontier {
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal]} continue
                set cell [$driver getInst]
                set master [$cell getMaster]
                if {[dict exists $inside [$cell getName]] || [$master isSequential] || [$master isBlock]} continue
                set private 1
                foreach output [$cell getITerms] {
                    if {![$output isOutputSignal]} continue
                    foreach load [[$output getNet] getITerms] {
                        if {![$load isOutputSignal] && ![dict exists $inside [[$load getInst] getName]]} {
                            set private 0
                        }
                    }
                }
                if {!$private} continue
                dict set inside [$cell getName] 1
                lappend found $cell
                foreach input [$cell getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next $input
                    }
                }
            }
        }
        set frontier $next
    }
    return $found
}

# Make a region for the registers whose names match
# Only registers keep their hierarchical names after synthesis, so a region holds registers, with
# the logic that feeds them alone where asked, and timing-driven placement pulls the rest of the
# logic between them. The database escapes the brackets in these names, and the match reads them
# plain. The placer keeps other cells out of a region, so each box is sized for its members near
# the placement density. It spans the narrow side of its envelope, takes the length that its area
# needs along the other side, and is centred on the anchor.
set region_density 0.5

# Spread the crossbar multiplexers and the port logic thinner
# A station multiplexer takes 1,024 bank read wires into 545 gates, and ingress and egress take the
# ports' 290 wires. Packed at the common density, their pins left 3,800 routing violations.
set multiplexer_density 0.3
set port_logic_density 0.35

proc make_region {name pattern exclude envelope anchor {with_input_logic 0} {density ""}} {
    set block [ord::get_db_block]
    set members {}
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        if {![regexp $pattern $inst_name]} continue
        if {$exclude ne "" && [regexp $exclude $inst_name]} continue
        if {[$inst getGroup] ne "NULL"} continue
        lappend members $inst
    }
    if {![llength $members]} {
        error "region $name matches no register"
    }
    if {$with_input_logic} {
        lappend members {*}[input_logic $members]
    }
    make_cell_region $name $members $envelope $anchor $density
}

# Make a region for a list of cells, and return its box
proc make_cell_region {name members envelope anchor {density ""}} {
    global region_density region_boxes
    if {$density eq ""} {
        set density $region_density
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    set registers 0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isSequential]} {
            incr registers
        }
    }
    if {![llength $members]} {
        error "region $name has no cells"
    }
    lassign $envelope x0 y0 x1 y1
    lassign $anchor anchor_x anchor_y
    set needed [expr {$area / $density}]
    if {$x1 - $x0 >= $y1 - $y0} {
        set half [expr {min($x1 - $x0, $needed / ($y1 - $y0)) / 2}]
        set x0 [expr {min(max($x0, $anchor_x - $half), $x1 - 2 * $half)}]
        set x1 [expr {$x0 + 2 * $half}]
    } else {
        set half [expr {min($y1 - $y0, $needed / ($x1 - $x0)) / 2}]
        set y0 [expr {min(max($y0, $anchor_y - $half), $y1 - 2 * $half)}]
        set y1 [expr {$y0 + 2 * $half}]
    }
    foreach {other box} $region_boxes {
        lassign $box other_x0 other_y0 other_x1 other_y1
        if {$x0 < $other_x1 && $other_x0 < $x1 && $y0 < $other_y1 && $other_y0 < $y1} {
            error [format "region %s at (%.1f, %.1f) to (%.1f, %.1f) overlaps region %s" $name $x0 $y0 $x1 $y1 $other]
        }
    }
    lappend region_boxes $name [list $x0 $y0 $x1 $y1]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "Region %s: %d registers and %d gates, %.0f um2, in %.1f x %.1f um at (%.1f, %.1f)" \
        $name $registers [expr {[llength $members] - $registers}] $area [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]
    list $x0 $y0 $x1 $y1
}
set region_boxes {}

# Read the placed macros, banks sorted west to east
proc placed_box {inst} {
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    set box [$inst getBBox]
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set spine_bottom [lindex [placed_box [$block findInst u_partition_2]] 3]
set spine_top [lindex [placed_box [$block findInst u_partition_0]] 1]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set bank_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend bank_boxes [placed_box $inst]
    }
}
set bank_boxes [lsort -real -index 0 $bank_boxes]
set bank_bottom [lindex $bank_boxes 0 1]
set bank_top [lindex $bank_boxes 0 3]

# Find the hub between the two bank groups
set hub_west [expr {[lindex $bank_boxes 3 2] + $macro_halo}]
set hub_east [expr {[lindex $bank_boxes 4 0] - $macro_halo}]

# Keep the mouths of the hub clear
# About 1,400 nets of each bank group, the edge ports and the stations enter the hub at its ends.
# With the ingress, egress and station logic packed against the west end, detailed routing left
# 23,000 violations there. A soft blockage keeps the first placement out of an apron at each end,
# and leaves it to the buffers that timing repair adds.
set apron 16.2
foreach {x0 x1} [list $hub_west [expr {$hub_west + $apron}] [expr {$hub_east - $apron}] $hub_east] {
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($bank_bottom * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($bank_top * $dbu)}]]
    $blockage setSoft
}
set gap_west $hub_west
set gap_east $hub_east
set hub_west [expr {$hub_west + $apron}]
set hub_east [expr {$hub_east - $apron}]

# The hub's regions keep to the height of the bank row, and leave the bands above and below it to
# the push stations.
set hub_envelope [list $hub_west $bank_bottom $hub_east $bank_top]
set hub_north [list $hub_west $spine_middle $hub_east $bank_top]
set hub_south [list $hub_west $bank_bottom $hub_east $spine_middle]

# Gather the logic that feeds only the registers whose names match
proc matching_input_logic {pattern} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend registers $inst
        }
    }
    input_logic $registers
}

# Ingress in the column at the west end of the die, egress at the hub's west end
# The ingress queue sits beside its ports, and only its bank request crosses the west group. The
# egress output slots are its push station, so they stay in the hub, within one cycle of the banks.
# With both in the hub, their 3 x 128 ingress and 6 x 128 egress registers crowded the mouth of the
# hub, and detailed routing left 9,300 violations there. With the ingress queue in the column it
# left 34.
set column_envelope [list 0 $bank_bottom [expr {[lindex $bank_boxes 0 0] - $macro_halo}] $bank_top]
make_region west_column {^u_ingress\.} "" $column_envelope [list 0 $spine_middle] 0 0.6
set west_box [make_region west_end {^u_egress\.} "" $hub_envelope [list $hub_west $spine_middle] 0 \
    $port_logic_density]
set select_west [lindex $west_box 2]

# Push station registers, one per partition
# The station register of partition P sits in the band between the banks and that partition, under
# its push pins, so the push bus leaves the top on short wires. The band is only a few rows high,
# and the crossbar multiplexer that feeds the station takes the read data of all eight banks, so
# the multiplexer stands in the hub, in the partition's half, as near the push pins as the hub
# allows. With the multiplexer in the band, its wires overflowed the band and spilled into the edge
# strip. Where the push pins lie over a bank group, the station register joins its multiplexer at
# the hub's end, and the push bus takes the wire over the group in a cycle of its own: in the band
# there, the bank read from the far group ran about 370 um in one cycle.
set station_multiplexers {}
set centre_west $select_west
for {set partition 0} {$partition < 4} {incr partition} {
    set inst [$block findInst u_partition_$partition]
    set push_x {}
    foreach iterm [$inst getITerms] {
        if {[string match push_data* [[$iterm getMTerm] getName]]} {
            set pin_box [$iterm getBBox]
            lappend push_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        }
    }
    set partition_box [placed_box $inst]
    if {$partition < 2} {
        set band [list [expr {$bank_top + $macro_halo}] [expr {[lindex $partition_box 1] - $macro_halo}]]
    } else {
        set band [list [expr {[lindex $partition_box 3] + $macro_halo}] [expr {$bank_bottom - $macro_halo}]]
    }
    set push_centre [expr {([tcl::mathfunc::min {*}$push_x] + [tcl::mathfunc::max {*}$push_x]) / 2}]
    set pattern "^g_partition\\\[$partition\\\]\\.u_sequencer\\.push_"
    set envelope [expr {$partition < 2 ? $hub_north : $hub_south}]
    if {$push_centre < $gap_west} {
        lset envelope 0 $select_west
        set box [make_region push_station_$partition $pattern "" $envelope [list $select_west 0] 1 $multiplexer_density]
        set centre_west [expr {max($centre_west, [lindex $box 2])}]
    } elseif {$push_centre < $gap_east} {
        set multiplexer [matching_input_logic $pattern]
        make_region push_station_$partition $pattern "" \
            [list $gap_west [lindex $band 0] $gap_east [lindex $band 1]] [list $push_centre 0]
        dict set station_multiplexers $partition [list $multiplexer $push_centre $envelope]
    } else {
        error "push pins of partition $partition lie east of the hub, where no station is planned"
    }
}

# Register block, its requester and its synchronizers at the hub's east end
# The event counters stay free. Their events come from ingress, egress and the completions in the
# same cycle, and only a snapshot crosses to the register block, by handshake. Fenced at the far end
# of the spine, the ingress event path crossed the whole spine and missed by 558 ps before repair.
set east_box [make_region east_end {^u_(ahb_registers|register_access|fabric_reset_sync|core_flag_sync)\.} "" \
    $hub_envelope [list $hub_east $spine_middle]]
set select_east [lindex $east_box 0]

# Place the other stations' multiplexers in the hub under their push pins, between the egress and the register block
set centre_east $select_east
dict for {partition entry} $station_multiplexers {
    lassign $entry cells push_centre envelope
    lset envelope 0 $select_west
    lset envelope 2 $select_east
    set anchor [expr {min(max($push_centre, $select_west), $select_east)}]
    set box [make_cell_region push_select_$partition $cells $envelope [list $anchor 0] $multiplexer_density]
    if {$push_centre < $die_width / 2} {
        set centre_west [expr {max($centre_west, [lindex $box 2])}]
    } else {
        set centre_east [expr {min($centre_east, [lindex $box 0])}]
    }
}

# Sequencers, arbiters, bank request registers and pull buffers at the hub centre
# The grant loop and the request register run to every bank in one cycle, so they share the middle
# of the hub. The write-data multiplexers, which feed only the request registers, join them: each
# requester's data then ends in one cluster, and the long wire falls on the request register to
# bank path, which has the slack. Left free, each data bit was buffered as one tree over all eight
# banks and missed by up to 107 ps. A pull buffer stays beside the multiplexer that reads its eight
# slots. Held at the hub's east end, the east partitions' slots sent 2,048 wires to the centre.
set centre_envelope [list $centre_west $bank_bottom $centre_east $bank_top]
make_region spine_centre {^(g_partition\[\d\]\.u_sequencer|g_bank\[\d\]\.u_arbiter)\.} "" \
    $centre_envelope [list [expr {$die_width / 2}] $spine_middle] 1
