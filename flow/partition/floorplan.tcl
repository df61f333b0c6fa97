# Partition floorplan

source flow/libraries.tcl
set results $::env(RESULTS)
read_verilog $results/synth/xfr_partition.v
link_design xfr_partition
set mode func
read_sdc constraints/xfr_partition.sdc
source $layer_rc_script

# Sum the synthesized area of cells and macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Keep the outline frozen at RTL freeze
# It was sized at 56% utilization of the synthesized cells and macros then, 182.034 x 41.580 um (7,568.97 um2).
# The width of 3371 sites leaves the top's 2:1 outline a spine of 93 um between the partition rows, enough for
# the 84 um banks and the push-station bands. The height is a whole number of row pairs, so that copies mirrored
# about the x axis keep their rails.
set die_width 182.034
set die_height 41.580
set margin_x 0.324
set margin_y 0.540
set macro_height 33.6
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set row_pairs [expr {round($core_height / (2 * $row_height))}]
if {abs($row_pairs * 2 * $row_height - $core_height) > 1e-6 || $core_height < $macro_height + $macro_halo} {
    error "core height $core_height um is no whole number of row pairs or leaves no room for the macros"
}
puts [format "Floorplan: cells and macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $core_width $core_height $die_width $die_height]

# Make the die, rows and tracks
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $tracks_script
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find the window macros by master and instance name
set read_windows {}
set write_windows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    if {[string match *u_read_window* [$inst getName]]} {
        lappend read_windows [$inst getName]
    } elseif {[string match *u_write_window* [$inst getName]]} {
        lappend write_windows [$inst getName]
    } else {
        error "Window macro [$inst getName] belongs to neither window"
    }
}
if {[llength $read_windows] != 2 || [llength $write_windows] != 2} {
    error "Expected two read and two write window macros, found $read_windows and $write_windows"
}

# Place each window as a facing pair against the microengine edge
# The read pair stands in the west half beside the push aligner and operand file, the write pair in the east beside the pull aligner.
# The west macro of a pair is mirrored so that both pin edges face the shared channel, whose rows stay over 14 um long and so get taps.
set macro_width 8.360
set channel [expr {2 * $macro_halo + 15.12}]
set macro_y [expr {$die_height - $margin_y - $macro_height}]
set read_centre [expr {0.30 * $die_width}]
set write_centre [expr {0.78 * $die_width}]
foreach {centre pair} [list $read_centre [lsort $read_windows] $write_centre [lsort $write_windows]] {
    set west_x [expr {round(($centre - $channel / 2 - $macro_width) / $site_width) * $site_width}]
    set east_x [expr {$west_x + $macro_width + $channel}]
    place_macro -macro_name [lindex $pair 0] -location [list $west_x $macro_y] -orientation MY -exact
    place_macro -macro_name [lindex $pair 1] -location [list $east_x $macro_y] -orientation R0 -exact
}

# Put the macro pins on the tracks
# The pins take the M4 tracks in y, reached by lowering the macro so that it stays inside the core.
# In x an M5 track must lie 4 nm outside the pin edge. The window macros have a pin on every M4 track of that edge,
# 24 nm from their wide M4 supply stripes, so a via on an M5 track just inside the edge comes within the stripes'
# 72 nm spacing, and such a placement left 280 router markers.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] y_track_origin y_track_count y_track_pitch
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] track_origin track_count track_pitch
set track_clearance [expr {round(0.004 * $dbu)}]
foreach name [concat $read_windows $write_windows] {
    set inst [$block findInst $name]
    set box [$inst getBBox]

    # Find the pin edge and a pin centre from the signal pins
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            lappend pin_x [[$iterm getBBox] xMin]
            set pin_box [$iterm getBBox]
        }
    }
    if {[tcl::mathfunc::min {*}$pin_x] == [$box xMin]} {
        set wanted_track [expr {[$box xMin] - $track_clearance}]
    } else {
        set wanted_track [expr {[$box xMax] + $track_clearance}]
    }

    # Lower the macro onto the M4 tracks, and move it to the nearest M5 track in x
    set offset_y [expr {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $y_track_origin) % $y_track_pitch}]
    set offset_x [expr {($wanted_track - $track_origin) % $track_pitch}]
    if {$offset_x > $track_pitch / 2} {
        set offset_x [expr {$offset_x - $track_pitch}]
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list [expr {double($x - $offset_x) / $dbu}] [expr {double($y - $offset_y) / $dbu}]] \
        -orientation [$inst getOrient] -exact
    puts [format "Floorplan: %s at %s moved by %d nm in x and %d nm in y to the tracks" $name [$inst getOrient] \
        [expr {round(-$offset_x * 1000.0 / $dbu)}] [expr {round(-$offset_y * 1000.0 / $dbu)}]]
}

# Fix the macros, and stop on one turned by 90 degrees
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        error "Macro [$inst getName] is turned to [$inst getOrient]"
    }
    $inst setPlacementStatus FIRM
}

# Place the pins
source flow/partition/pins.tcl

# Insert taps, with rows kept clear of the macro halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Stop on a row piece without a tap
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $taps [$box yMin]]} {
        foreach x [dict get $taps [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        error "Row [$row getName] has no tap"
    }
}

# Build the power grid
source flow/partition/pdn.tcl

# Report utilization
set core_area [expr {$core_width * $core_height}]
puts [format "Floorplan: utilization %.1f%% of the core" [expr {100 * $cell_area / $core_area}]]

# Save
write_db $results/floorplan.odb
