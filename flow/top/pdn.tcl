# Top power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid
# Rails and M6 straps feed the cells as inside a partition. M5 straps stand at half the partition's
# pitch, and M7 straps, which only join M6 to the mesh over the spine, every 10.8 um. With the
# partition's M5 pitch and M7 every 21.6 um the spine centre dropped 1.9% on the top's own current
# at the typical corner, and 1.1% with these. M7 also carries the spine's widest buses, so its
# straps stay sparser there than over the partitions. The M8 and M9 mesh takes the bumps, whose
# 16 um pads on a 50 um grid each cover two straps of their net.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
set mesh_pitch 8.0
set top_width 1.6
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing [expr {$mesh_pitch / 2 - $top_width}] \
    -pitch $mesh_pitch -offset 1.0

# Widen the M8 straps over the dense bands
# The partitions and the bank row draw most of the current, so the strap pairs whose slot centre
# lies over them take the layer's widest strap. Slots are laid out evenly over the die height and
# runs of equal width become one strap definition.
set dense_bands [list \
    [list $edge_strip [expr {$edge_strip + $partition_height}]] \
    [list $bank_y [expr {$bank_y + $bank_height}]] \
    [list [expr {$die_height - $edge_strip - $partition_height}] [expr {$die_height - $edge_strip}]]]
set dense_width 2.0
set light_width 1.2
set slots [expr {int(floor(($die_height - 2 * $edge_strip) / $mesh_pitch))}]
set slot_start [expr {($die_height - $slots * $mesh_pitch) / 2}]
set runs {}
for {set slot 0} {$slot < $slots} {incr slot} {
    set centre [expr {$slot_start + ($slot + 0.5) * $mesh_pitch}]
    set width $light_width
    foreach band $dense_bands {
        if {$centre >= [lindex $band 0] && $centre <= [lindex $band 1]} {
            set width $dense_width
        }
    }
    if {[llength $runs] && [lindex $runs end 1] == $width} {
        lset runs end 2 [expr {[lindex $runs end 2] + 1}]
    } else {
        lappend runs [list $slot $width 1]
    }
}
foreach run $runs {
    lassign $run first width count
    set offset [expr {$slot_start + $first * $mesh_pitch + ($mesh_pitch / 2 - $width) / 2}]
    add_pdn_stripe -grid core -layer M8 -width $width -spacing [expr {$mesh_pitch / 2 - $width}] \
        -pitch $mesh_pitch -offset $offset -number_of_straps $count
}

# Give each port-buffer strip an M8 strap pair of its own
# The slots above leave the strips out. A strip lies under no partition grid, so without a pair
# over it the port buffers' current ran along its M6 straps to the channel between the partitions,
# and sign-off read 57.7 mV of drop at the far end of the south strip.
set strip_width 0.7
set strip_spacing 0.5
set strip_margin [expr {($edge_strip - 2 * $strip_width - $strip_spacing) / 2}]
foreach strip_bottom [list 0 [expr {$die_height - $edge_strip}]] {
    add_pdn_stripe -grid core -layer M8 -width $strip_width -spacing $strip_spacing -pitch $mesh_pitch \
        -offset [expr {$strip_bottom + $strip_margin}] -number_of_straps 1
}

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
# The partitions route up to M6, so M7 over them carries no signals and takes dense straps.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {xfr_partition} \
    -grid_over_boundary
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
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

# Write the bump feed points
# Each rail has a bump on a 50 um grid, the ground grid offset by half a pitch in both directions,
# centred on the die. A bump feeds the grid through every M9 strap of its net under its 16 um pad,
# and the points go out as the sign-off configuration's power.sources.
set bump_pitch 50.0
set pad_size 16.0
set half_pad [expr {$pad_size / 2}]
set columns [expr {int(floor(($die_width - $pad_size) / ($bump_pitch / 2)))}]
set rows [expr {int(floor(($die_height - $pad_size) / ($bump_pitch / 2)))}]
set first_x [expr {($die_width - $columns * $bump_pitch / 2) / 2}]
set first_y [expr {($die_height - $rows * $bump_pitch / 2) / 2}]
set sources [dict create VDD {} VSS {}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
for {set column 0} {$column <= $columns} {incr column} {
    for {set row 0} {$row <= $rows} {incr row} {
        if {$column % 2 != $row % 2} continue
        set net_name [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
        set bump_x [expr {$first_x + $column * $bump_pitch / 2}]
        set bump_y [expr {$first_y + $row * $bump_pitch / 2}]
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
                set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                if {abs($strap_x - $bump_x) > $half_pad} continue
                if {$bump_y * $dbu < [$box yMin] || $bump_y * $dbu > [$box yMax]} continue
                dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $strap_x $bump_y]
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
    puts "[llength [dict get $sources $net_name]] feed points for $net_name"
}
close $sources_file
