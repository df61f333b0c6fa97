# Top power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the partitions' supply pin rows
# The sign-off drop analysis feeds a partition's whole current into the middle of its M6 supply
# straps, so the grid is built around that line. A pin row is {lower pin y, its net, upper pin y}.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "xfr_partition"} {
        lappend partition_insts $inst
    }
}
set partition_centres {}
set pin_rows [dict create]
foreach inst $partition_insts {
    set inst_box [$inst getBBox]
    set side [expr {[$inst_box yMin] < $die_height * $dbu / 2 ? "south" : "north"}]
    set pins {}
    foreach net {VDD VSS} {
        foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
            foreach box [$mpin getGeometry] {
                set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                if {[$inst getOrient] in {MX R180}} {
                    set y [expr {[$inst_box yMax] - [$inst_box yMin] - $y}]
                }
                if {[$inst getOrient] in {MY R180}} {
                    set x [expr {[$inst_box xMax] - [$inst_box xMin] - $x}]
                }
                lappend pins [list [expr {([$inst_box yMin] + $y) / $dbu}] $net]
                set pin_x [expr {([$inst_box xMin] + $x) / $dbu}]
            }
        }
    }
    lappend partition_centres [list $pin_x [expr {([$inst_box yMin] + [$inst_box yMax]) / 2.0 / $dbu}]]
    set local_centre [expr {$x / $dbu}]
    set pins [lsort -real -index 0 $pins]
    set rows {}
    foreach {lower upper} $pins {
        lappend rows [list [lindex $lower 0] [lindex $lower 1] [lindex $upper 0]]
    }
    dict set pin_rows $side $rows
}
set pin_pitch [expr {[lindex [dict get $pin_rows south] 1 0] - [lindex [dict get $pin_rows south] 0 0]}]
set west_centre [lindex [lsort -real -index 0 $partition_centres] 0 0]
set east_centre [lindex [lsort -real -index 0 $partition_centres] end 0]

# Define the core grid
# Rails and M6 straps feed the cells as inside a partition. M5 straps stand at half the partition's
# pitch, and M7 straps, which only join M6 to the mesh over the spine, every 10.8 um. M7 also
# carries the spine's widest buses, so its straps stay sparser there than over the partitions.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# Place the M9 straps around the partitions' pin centres
# A VDD and a VSS strap of the widest M9 stand 1.5 um either side of the line where each partition's
# current enters, and the pairs repeat every 6 um, the densest pitch that the wide-metal spacing of
# 1 um allows. The west and east halves each follow their own partitions, mirrored, with the seam
# at the middle of the die.
set top_width 2.0
set top_spacing 1.0
set top_pitch [expr {2 * ($top_width + $top_spacing)}]
set half_pair [expr {($top_width + $top_spacing) / 2}]
set die_middle [expr {$die_width / 2}]
set east_first [expr {$east_centre - $half_pair - $top_pitch * floor(($east_centre - $half_pair - $die_middle - $top_spacing / 2 - $top_width / 2) / $top_pitch)}]
set east_pairs [expr {int(floor(($die_width - $east_first - $top_width - $top_spacing - $top_width / 2) / $top_pitch)) + 1}]
set west_first [expr {$west_centre + $half_pair - $top_pitch * floor(($west_centre + $half_pair - $top_width / 2) / $top_pitch)}]
set west_pairs [expr {int(floor(($east_first - $top_width / 2 - $top_spacing - $top_width / 2 - $top_width - $top_spacing - $west_first) / $top_pitch)) + 1}]
foreach {first pairs} [list $west_first $west_pairs $east_first $east_pairs] {
    add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch \
        -offset $first -number_of_straps $pairs -starts_with GROUND
}

# Place the M8 straps over the partitions on their pin rows
# Each partition pin row gets a strap pair, the lower pin's net just below the row and the upper pin's
# net just above it, so that both nets' M7 run from pin to strap is 0.31 um. The pin pitch then leaves
# 1.7 um for each strap beside the 1 um wide-metal spacing. Between a band and the die edge the
# generator fits a narrower pair of its own over the port-buffer strip, which is checked below.
set mesh_spacing 1.0
set row_width [expr {min(2.0, ($pin_pitch - 2 * $mesh_spacing) / 2)}]
set bands {}
foreach side {south north} {
    set rows [dict get $pin_rows $side]
    lassign [lindex $rows 0] lower net upper
    set offset [expr {($lower + $upper) / 2 - $mesh_spacing / 2 - $row_width / 2}]
    add_pdn_stripe -grid core -layer M8 -width $row_width -spacing $mesh_spacing -pitch $pin_pitch \
        -offset [format %.3f $offset] -number_of_straps [llength $rows] \
        -starts_with [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    set last [expr {$offset + ([llength $rows] - 1) * $pin_pitch + $row_width + $mesh_spacing}]
    lappend bands [list [expr {$offset - $row_width / 2}] [expr {$last + $row_width / 2}]]
}

# Fill the spine with M8 pairs at the densest pitch
lassign [lindex $bands 0] - spine_bottom_edge
lassign [lindex $bands 1] spine_top_edge
set spine_first [expr {$spine_bottom_edge + $mesh_spacing + $top_width / 2}]
set spine_last [expr {$spine_top_edge - $mesh_spacing - $top_width / 2}]
set spine_pairs [expr {int(floor(($spine_last - $spine_first - $top_width - $top_spacing) / $top_pitch)) + 1}]
set spine_first [expr {$spine_first + ($spine_last - $spine_first - ($spine_pairs - 1) * $top_pitch - $top_width - $top_spacing) / 2}]
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch \
    -offset [format %.3f $spine_first] -number_of_straps $spine_pairs -starts_with GROUND

# Join the core grid's layers
# Default via arrays between M6 and M7, M7 and M8, and M8 and M9 break the cut spacing rules, so
# these connections take an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 supply pins to the mesh
# Eight M7 straps, VDD and VSS alternating at the densest pitch, stand over each partition's pin
# centre, which lies midway between a VDD and a VSS strap, so both nets' current leaves its M6 pin
# within 0.31 um. The other straps keep the 5.4 um pitch and leave about 4.5 um free beside the
# group for the few top nets that cross a partition on M7.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {xfr_partition} \
    -grid_over_boundary
set strap_width 0.544
set group_spacing 0.072
set group_pairs 4
set group_pitch [expr {2 * ($strap_width + $group_spacing)}]
set group_left [expr {$local_centre - $group_pairs * $group_pitch / 2 + ($strap_width + $group_spacing) / 2}]
add_pdn_stripe -grid partitions -layer M7 -width $strap_width -spacing $group_spacing -pitch $group_pitch \
    -offset $group_left -number_of_straps $group_pairs
set spread_pitch 5.4
set spread_first 1.0
set clearance [expr {$group_pairs * $group_pitch / 2 + 0.5}]
set west_spread [expr {int(floor(($local_centre - $clearance - $spread_first - 2 * $strap_width - $strap_width / 2) / $spread_pitch)) + 1}]
set east_start [expr {int(ceil(($local_centre + $clearance + $strap_width / 2 - $spread_first) / $spread_pitch))}]
set partition_width [expr {[[[lindex $partition_insts 0] getMaster] getWidth] / double($dbu)}]
set east_spread [expr {int(floor(($partition_width - $spread_first - 2 * $strap_width - $strap_width / 2) / $spread_pitch)) - $east_start + 1}]
add_pdn_stripe -grid partitions -layer M7 -width $strap_width -spacing $strap_width -pitch $spread_pitch \
    -offset $spread_first -number_of_straps $west_spread
add_pdn_stripe -grid partitions -layer M7 -width $strap_width -spacing $strap_width -pitch $spread_pitch \
    -offset [expr {$spread_first + $east_start * $spread_pitch}] -number_of_straps $east_spread
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.078

# Join the banks' M4 supply stripes to the M5 straps over them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {fakeram_256x128} \
    -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid banks -layers {M4 M5}

# Build the grid and check that every supply pin reaches it
pdngen

# Trim the straps that reach past the die edge
# The straps end half a rail width beyond the edge rows, and the router counts each such end on M7
# as a shape outside the die. Rails and the metal of via stacks stay as they are, because trimmed
# rails break the minimum width and the rectangle rule, and so do the M8 and M9 straps, whose
# shapes are also the supply pins.
set die_box [$block getDieArea]
set top_routing_level [[[ord::get_db_tech] findLayer [lindex [split $top_signal_layers -] 1]] getRoutingLevel]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
                continue
            }
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level < 5 || $level > $top_routing_level} {
                continue
            }
            set x0 [expr {max([$box xMin], [$die_box xMin])}]
            set y0 [expr {max([$box yMin], [$die_box yMin])}]
            set x1 [expr {min([$box xMax], [$die_box xMax])}]
            set y1 [expr {min([$box yMax], [$die_box yMax])}]
            if {[list $x0 $y0 $x1 $y1] eq [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                continue
            }
            odb::dbSBox_create $swire [$box getTechLayer] $x0 $y0 $x1 $y1 [$box getWireShapeType] [$box getDirection]
            odb::dbSBox_destroy $box
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Check that both nets have an M8 strap over each port-buffer strip
foreach {strip_low strip_high} [list 0 $edge_strip [expr {$die_height - $edge_strip}] $die_height] {
    foreach net {VDD VSS} {
        set found 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
                if {[$box yMin] >= $strip_low * $dbu && [$box yMax] <= $strip_high * $dbu
                        && [$box xMax] - [$box xMin] > $die_width * $dbu / 2} {
                    set found 1
                }
            }
        }
        if {!$found} {
            error "no $net strap on M8 over the port-buffer strip from $strip_low to $strip_high um"
        }
    }
}

# Plan the bumps from the floorplan
# VDD and VSS alternate every 25 um along a row, so both rails are on every row, and a VDD and a VSS
# bump stand 12.5 um either side of each partition's pin centre. The halves are mirrored, with one
# more bump at the middle of the die. Four rows run a third of the way apart from the south to the
# north partitions' centres, and at each column the rail changes from row to row, so bumps of one
# rail stay at least 50 um apart. In the outer rows the bumps away from a partition centre move to
# the die edge, where their pads cover the port-buffer strip.
set bump_pitch 25.0
set pad_size 16.0
set half_pad [expr {$pad_size / 2}]
set south_row [lindex [lsort -real -index 1 $partition_centres] 0 1]
set north_row [lindex [lsort -real -index 1 $partition_centres] end 1]
set row_step [expr {($north_row - $south_row) / 3}]
set columns {}
foreach {centre first_net} [list $west_centre VDD $east_centre VSS] {
    set other_net [expr {$first_net eq "VDD" ? "VSS" : "VDD"}]
    for {set step -10} {$step <= 10} {incr step} {
        set x [expr {$centre + ($step + 0.5) * $bump_pitch}]
        if {$x - $half_pad < 0 || $x + $half_pad > $die_width} continue
        if {($centre < $die_middle) != ($x + ($centre < $die_middle ? $half_pad : -$half_pad) < $die_middle)} continue
        lappend columns [list $x [expr {$step % 2 == 0 ? $other_net : $first_net}] [expr {$step == -1 || $step == 0}]]
    }
}
set columns [lsort -real -index 0 $columns]
set middle_index [lsearch -exact [lmap column $columns {expr {[lindex $column 0] > $die_middle}}] 1]
lassign [lindex $columns [expr {$middle_index - 1}]] - west_net
lassign [lindex $columns $middle_index] - east_net
if {$west_net eq $east_net} {
    set columns [linsert $columns $middle_index [list $die_middle [expr {$west_net eq "VDD" ? "VSS" : "VDD"}] 0]]
}
set bumps {}
foreach row {0 1 2 3} {
    foreach column $columns {
        lassign $column x net at_centre
        if {$row % 2} {
            set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
        }
        set y [expr {$south_row + $row * $row_step}]
        if {$row == 0 && !$at_centre} {
            set y $half_pad
        } elseif {$row == 3 && !$at_centre} {
            set y [expr {$die_height - $half_pad}]
        }
        lappend bumps [list $x $y $net]
    }
}

# Check the bump plan against the bump rules
foreach first $bumps {
    foreach second $bumps {
        if {$first eq $second} continue
        lassign $first x0 y0 net0
        lassign $second x1 y1 net1
        set distance [expr {hypot($x1 - $x0, $y1 - $y0)}]
        if {$distance < $bump_pitch - 1e-6 || ($net0 eq $net1 && $distance < 2 * $bump_pitch - 1e-6)} {
            error [format "bumps at (%.2f, %.2f) and (%.2f, %.2f) stand %.2f um apart" $x0 $y0 $x1 $y1 $distance]
        }
    }
}
set counts [dict create VDD 0 VSS 0]
foreach bump $bumps {
    dict incr counts [lindex $bump 2]
}
if {[dict get $counts VDD] != [dict get $counts VSS]} {
    error "the bump plan has [dict get $counts VDD] VDD and [dict get $counts VSS] VSS bumps"
}

# Write the bump feed points
# A bump's pad lands on every M9 strap of its net whose centre lies under the pad, over the pad's
# whole height. Each strap gets a point every strap width along the pad, and the sign-off takes
# each point as a square of the strap's width, so the points cover the strap under the pad.
set sources [dict create VDD {} VSS {}]
foreach bump $bumps {
    lassign $bump bump_x bump_y net_name
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set strap_width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
            if {abs($strap_x - $bump_x) > $half_pad} continue
            set points [expr {int(round($pad_size / $strap_width))}]
            for {set point 0} {$point < $points} {incr point} {
                set point_y [expr {$bump_y - $half_pad + ($point + 0.5) * $pad_size / $points}]
                if {$point_y * $dbu < [$box yMin] || $point_y * $dbu > [$box yMax]} continue
                dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $strap_x $point_y]
            }
        }
    }
}
file mkdir $results
set sources_file [open $results/power_sources.toml w]
puts $sources_file "# Bump feed points of the top, written by flow/top/pdn.tcl at the floorplan"
puts $sources_file "# The floorplan stage stops when signoff/tanana_xfr.bumps.toml differs from this file."
puts $sources_file "\[power\]"
foreach net_name {VDD VSS} {
    puts $sources_file "sources.$net_name = \[[join [dict get $sources $net_name] {, }]\]"
    puts "[dict get $counts $net_name] bumps and [llength [dict get $sources $net_name]] feed points for $net_name"
}
close $sources_file
foreach bump $bumps {
    puts [format "Bump: %s at (%.3f, %.3f)" [lindex $bump 2] [lindex $bump 0] [lindex $bump 1]]
}
