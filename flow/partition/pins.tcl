# Partition pins

# Pins face the microengine on the north edge and the spine on the south edge.
# Read window ports lie west and write window ports east on the north edge, and the clock sits at the
# centre of the spine edge.
proc edge_range {edge from to} {
    global die_width
    format "%s:%.3f-%.3f" $edge [expr {$from * $die_width}] [expr {$to * $die_width}]
}

proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# Keep microengine ports on the north edge
set_io_pin_constraint -region [edge_range top 0.08 0.42] \
    -pin_names [ports_matching {me_read_* me_operand_*}]
set_io_pin_constraint -region [edge_range top 0.42 0.62] \
    -pin_names [ports_matching {me_cmd_* me_access_ready me_wake* me_signal_*}]
set_io_pin_constraint -region [edge_range top 0.62 0.92] \
    -pin_names [ports_matching {me_write_*}]

# Keep spine ports on the south edge, in the half that faces the hub
# The top mirrors the east partitions, so this half lies beside the hub for all four. Over the bank
# groups the push and pull buses would cross the spine's narrowest cut, beside the inner banks.
set_io_pin_constraint -region [edge_range bottom 0.565 0.745] \
    -pin_names [ports_matching {push_*}]
set_io_pin_constraint -region [edge_range bottom 0.745 0.795] \
    -pin_names [ports_matching {cmd_* pull_request_* cmpl_* rst_n scan_*}]
set_io_pin_constraint -region [edge_range bottom 0.795 0.975] \
    -pin_names [ports_matching {pull_valid pull_tag* pull_data*}]

# Fix the clock on the M5 track nearest the centre of the spine edge, wholly inside the die
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_layer [[ord::get_db_tech] findLayer $pin_layer]
lassign [[$block findTrackGrid $clock_layer] getGridPatternX 0] track_origin track_count track_pitch
set clock_track [expr {$track_origin + round((0.5 * $die_width * $dbu - $track_origin) / $track_pitch) * $track_pitch}]
place_pin -pin_name clk -layer $pin_layer -location [list [expr {double($clock_track) / $dbu}] 0] -force_to_die_boundary

# Stop on a clock pin off its track or beyond the die
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set die_box [$block getDieArea]
if {([$clock_box xMin] + [$clock_box xMax]) != 2 * $clock_track || [$clock_box yMin] < [$die_box yMin]} {
    error "Clock pin lies at [$clock_box xMin] to [$clock_box xMax], [$clock_box yMin] to [$clock_box yMax], off the track at $clock_track or beyond the die"
}
puts [format "Floorplan: clock pin at %.3f to %.3f, %.3f to %.3f um" \
    [expr {[$clock_box xMin] / double($dbu)}] [expr {[$clock_box xMax] / double($dbu)}] \
    [expr {[$clock_box yMin] / double($dbu)}] [expr {[$clock_box yMax] / double($dbu)}]]

# Place the other pins within their ranges
place_pins -ver_layers $pin_layer -hor_layers M4 -min_distance 2 -min_distance_in_tracks

# Stop on a pin off its layer or edge
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$term getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set layer [[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer]
    if {[$layer getName] ne $pin_layer} {
        error "Pin $name is on [$layer getName]"
    }
    if {[string match me_* $name] && $y < $die_height / 2} {
        error "Pin $name is not on the microengine edge"
    }
    if {![string match me_* $name] && $y > $die_height / 2} {
        error "Pin $name is not on the spine edge"
    }
}
