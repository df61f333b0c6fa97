# Top macro placement

set block [ord::get_db_block]

proc greatest_divisor {first second} {
    while {$second} {
        lassign [list $second [expr {$first % $second}]] first second
    }
    return $first
}

# Join two grids, each {remainder pitch} in database units, into the grid of the points on both
proc join_grids {first second} {
    lassign $first remainder pitch
    lassign $second other_remainder other_pitch
    set common [expr {$pitch / [greatest_divisor $pitch $other_pitch] * $other_pitch}]
    for {set value $remainder} {$value < $remainder + $common} {incr value $pitch} {
        if {($value - $other_remainder) % $other_pitch == 0} {
            return [list [expr {$value % $common}] $common]
        }
    }
    error "no point lies on both the grid of $pitch from $remainder and the grid of $other_pitch from $other_remainder"
}

# Give the highest point of a grid at or below a value
proc grid_below {value grid} {
    lassign $grid remainder pitch
    expr {$value - ($value - $remainder) % $pitch}
}

# Give the tracks of a layer in its routing direction as the axis they fix and {origin pitch}
proc routing_tracks {layer} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "layer [$layer getName] has no tracks"
    }
    if {[$layer getDirection] eq "VERTICAL"} {
        set axis x
        set patterns [$grid getNumGridPatternsX]
        set pattern [$grid getGridPatternX 0]
    } else {
        set axis y
        set patterns [$grid getNumGridPatternsY]
        set pattern [$grid getGridPatternY 0]
    }
    if {$patterns != 1} {
        error "layer [$layer getName] has $patterns track patterns across its direction, not one"
    }
    lassign $pattern origin lines pitch
    list $axis [list $origin $pitch]
}

# Find the grids on which an instance's corner puts every signal pin on a track of the pin's layer
# The instance is turned to its orientation at the origin, and each pin centre's offset from the corner
# gives the remainder that the corner must have on that layer's tracks. Returns a dict by axis.
proc pin_track_grids {inst orientation} {
    $inst setOrient $orientation
    $inst setLocation 0 0
    set grids [dict create]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [$box getTechLayer]
            }
        }
        set layers [lsort -unique $layers]
        if {[llength $layers] != 1} {
            error "pin [$mterm getName] of [[$inst getMaster] getName] has shapes on [llength $layers] layers"
        }
        lassign [routing_tracks [lindex $layers 0]] axis tracks
        lassign $tracks origin pitch
        set box [$iterm getBBox]
        set centre [expr {$axis eq "x" ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
        if {$centre % 2} {
            error "pin [$mterm getName] of [[$inst getMaster] getName] has no centre on the database grid"
        }
        set pin_grid [list [expr {($origin - $centre / 2) % $pitch}] $pitch]
        if {[dict exists $grids $axis]} {
            if {[catch {join_grids [dict get $grids $axis] $pin_grid} joined]} {
                error "pins of [[$inst getMaster] getName] lie on no common track grid in $axis: $joined"
            }
            dict set grids $axis $joined
        } else {
            dict set grids $axis $pin_grid
        }
    }
    return $grids
}

# Read the site grid from the rows
# Rows alternate in orientation, so a pair of rows is the step that keeps the rails of a mirrored copy.
set first_row [lindex [$block getRows] 0]
set site_pitch [[$first_row getSite] getWidth]
set row_pitch [[$first_row getSite] getHeight]
lassign [$first_row getOrigin] row_x row_y
set site_grid [list [expr {$row_x % $site_pitch}] $site_pitch]
set row_pair_grid [list [expr {$row_y % (2 * $row_pitch)}] [expr {2 * $row_pitch}]]

# Place partitions on the north and south edges
# Partitions 2 and 3 are mirrored about the x axis so that each faces its microengine, and partitions 1
# and 3 about the y axis so that the spine pins of each lie beside the hub. A partition is built
# of the kit's rows, so its corner keeps the top's site grid in x and a boundary of two rows in y, and its
# pins must also stand on the top's tracks. The east pair stands at the highest x on both grids, which is
# short of the east edge because no corner that is flush with the edge lies on both.
set north_y [expr {$die_height - $edge_strip - $partition_height}]
set partition_targets [dict create \
    u_partition_0 [list 0 $north_y R0] \
    u_partition_1 [list [expr {$die_width - $partition_width}] $north_y MY] \
    u_partition_2 [list 0 $edge_strip MX] \
    u_partition_3 [list [expr {$die_width - $partition_width}] $edge_strip R180]]
set partition_x {}
foreach {name target} $partition_targets {
    lassign $target x y orientation
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "partition instance $name is missing from the netlist"
    }
    set grids [pin_track_grids $inst $orientation]
    set x_grid $site_grid
    if {[dict exists $grids x]} {
        set x_grid [join_grids $x_grid [dict get $grids x]]
    }
    set y_grid $row_pair_grid
    if {[dict exists $grids y]} {
        set y_grid [join_grids $y_grid [dict get $grids y]]
    }
    set grid_x [grid_below [expr {round($x * $dbu)}] $x_grid]
    set grid_y [grid_below [expr {round($y * $dbu)}] $y_grid]
    if {$grid_x < 0 || $grid_y < 0} {
        error "partition $name has no place on the grids of [lindex $x_grid 1] and [lindex $y_grid 1] nm at its corner"
    }
    if {$grid_y != round($y * $dbu)} {
        error "partition $name would leave its edge strip, at y [expr {$grid_y / double($dbu)}] um"
    }
    place_inst -name $name -location [list [expr {$grid_x / double($dbu)}] [expr {$grid_y / double($dbu)}]] \
        -orientation $orientation -status FIRM
    dict set partition_x $name [expr {$grid_x / double($dbu)}]
    puts [format "Floorplan: %s at %.3f, %.3f um on grids of %d and %d nm" $name [expr {$grid_x / double($dbu)}] \
        [expr {$grid_y / double($dbu)}] [lindex $x_grid 1] [lindex $y_grid 1]]
}

# Check the channels between the partitions
foreach {west east} {u_partition_0 u_partition_1 u_partition_2 u_partition_3} {
    set partition_channel [expr {[dict get $partition_x $east] - [dict get $partition_x $west] - $partition_width}]
    if {$partition_channel > $most_partition_channel + 1e-6 || $partition_channel < 2 * $macro_halo} {
        error [format "channel between %s and %s is %.3f um, outside %.2f to %.2f um" $west $east \
            $partition_channel [expr {2 * $macro_halo}] $most_partition_channel]
    }
}
puts [format "Floorplan: channel between partitions %.3f um on the grids" $partition_channel]

# Find the header buffer banks
# Banks are ordered by the index in their instance name, bank 0 at the west end.
set bank_cell fakeram_256x128
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_cell} continue
    if {![regexp {bank\D*(\d+)} [$inst getName] -> index]} {
        error "bank [$inst getName] has no index in its name"
    }
    lappend banks [list $index [$inst getName]]
}
if {[llength $banks] != 8} {
    error "expected 8 instances of $bank_cell, found [llength $banks]"
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]

# Size the spine
set bank_master [[ord::get_db] findMaster $bank_cell]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set spine_bottom [expr {$edge_strip + $partition_height}]
set spine_top [expr {$die_height - $edge_strip - $partition_height}]

# Check that the spine holds the banks and the push station bands
# Each band needs at least eight rows between the halos of the banks and of the partitions. Taller
# partitions need a higher utilization or a wider outline.
set least_band [expr {8 * $row_height}]
set least_spine [expr {$bank_height + 4 * $macro_halo + 2 * $least_band}]
if {$spine_top - $spine_bottom < $least_spine - 1e-6} {
    error [format "spine of %.2f um is under the %.2f um that the banks and the station bands need,\
        with partitions %.2f um high" [expr {$spine_top - $spine_bottom}] $least_spine $partition_height]
}

# Place the banks as two groups of two facing pairs at the ends of the spine
# The banks' pins are on their west edge, so the west bank of a pair is MY and the east bank R0,
# both facing the pair's pin channel. Over a bank only M6 runs east to west, so the banks stand at
# the ends, where only their own buses, the edge ports and the west partitions' push buses pass over
# them. The hub between the groups holds the sequencers, arbiters, request registers and crossbar
# on every layer. A column at each end of the die holds the port buffers and the clock port's buffer.
set pin_channel 10.8
set pair_gap 2.16
set end_column 10.8
set pair_width [expr {2 * $bank_width + $pin_channel}]
set group_width [expr {2 * $pair_width + $pair_gap}]
set east_group [expr {$die_width - $end_column - $group_width}]
set pair_lefts [list \
    $end_column \
    [expr {$end_column + $pair_width + $pair_gap}] \
    $east_group \
    [expr {$east_group + $pair_width + $pair_gap}]]

# Find the bank grids
# A bank holds no rows, so in y only its M4 pins bind it, to the M4 tracks. In x it keeps the site grid, so
# that the rows in its pin channel end on whole sites. Both orientations of a pair must share the y grid.
set bank_x_grid $site_grid
set bank_y_grid ""
foreach orientation {MY R0} {
    set grids [pin_track_grids [$block findInst [lindex $banks 0]] $orientation]
    if {[dict exists $grids x]} {
        error "$bank_cell has pins on a vertical layer, which this placement does not put on tracks"
    }
    if {$bank_y_grid ne "" && [dict get $grids y] ne $bank_y_grid} {
        error "$bank_cell needs other y grids in MY and R0: [dict get $grids y] and $bank_y_grid"
    }
    set bank_y_grid [dict get $grids y]
}

# Centre the bank row in the spine, on the M4 tracks
set bank_y [expr {[grid_below [expr {round(($spine_bottom + $spine_top - $bank_height) / 2 * $dbu)}] $bank_y_grid] \
    / double($dbu)}]
# Turn the bank nearest the hub in each group to face the hub
# Its bus then runs straight into the hub and crosses no bank, which takes one bank's bus off the
# busiest cut of each group. Its back stands against the pin channel of the bank beside it.
set orientations {MY R0 MY MY R0 R0 MY R0}
foreach pair {0 1 2 3} {
    set left [grid_below [expr {round([lindex $pair_lefts $pair] * $dbu)}] $bank_x_grid]
    set east_x [grid_below [expr {$left + round(($bank_width + $pin_channel) * $dbu)}] $bank_x_grid]
    set west_index [expr {2 * $pair}]
    set east_index [expr {2 * $pair + 1}]
    place_inst -name [lindex $banks $west_index] -location [list [expr {$left / double($dbu)}] $bank_y] \
        -orientation [lindex $orientations $west_index] -status FIRM
    place_inst -name [lindex $banks $east_index] -location [list [expr {$east_x / double($dbu)}] $bank_y] \
        -orientation [lindex $orientations $east_index] -status FIRM
}
puts [format "Floorplan: banks at y %.3f um on a grid of %d nm" $bank_y [lindex $bank_y_grid 1]]

# Record the keep-out around every macro
# The rows are cut by the same margin when the taps go in.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set_macro_halo -macro_name [$inst getName] -halo [list $macro_halo $macro_halo]
}
