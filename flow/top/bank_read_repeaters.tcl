# Top bank read repeaters

# Each bank read net runs from its bank at one end of the spine to six loads in two groups, the
# stations of the near and the far partition column. Without repeaters, extraction gave one such net
# 352 ps of wire delay. Setup repair, left to buffer them, added 1,630 repeaters and left the reads
# 40 ps slower than two repeaters a net: one just short of the near group, which drives it and the
# second, and one midway between the groups, which drives the far group. Both are held, so that
# later repairs leave them. With the second just short of the far group, the wire between the two
# ran 110 to 170 um and the second's input slew reached 387 ps at SS, over the 320 ps limit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_read_cell BUFx6f_ASAP7_75t_R
set bank_read_offset 10.0

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc pin_name {iterm} {
    format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
}

# Follow a net through the repeaters below it to its real loads
proc bank_read_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            lappend ::bank_read_old [$inst getName]
            lappend loads {*}[bank_read_loads [[$inst findITerm Y] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# Collect each bank read net with its loads
set bank_read_old {}
set bank_read_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lappend bank_read_nets [list $iterm [bank_read_loads [$iterm getNet]]]
    }
}
if {[llength $bank_read_nets] != 1024} {
    error "found [llength $bank_read_nets] bank read nets, not 1024"
}
if {[llength $bank_read_old]} {
    remove_buffers [get_cells $bank_read_old]
}

# Split each net's loads into the near and far group, and put a repeater before each
set bank_read_new {}
foreach entry $bank_read_nets {
    lassign $entry driver loads
    lassign [pin_centre $driver] driver_x driver_y
    set distances {}
    set load_y 0.0
    foreach load $loads {
        lassign [pin_centre $load] x y
        lappend distances [expr {abs($x - $driver_x)}]
        set load_y [expr {$load_y + $y}]
        set side [expr {$x > $driver_x ? 1 : -1}]
    }
    set y [expr {$load_y / [llength $loads]}]
    set nearest [tcl::mathfunc::min {*}$distances]
    set farthest [tcl::mathfunc::max {*}$distances]
    set near {}
    set far {}
    foreach load $loads distance $distances {
        if {$distance < ($nearest + $farthest) / 2} {
            lappend near [pin_name $load]
        } else {
            lappend far [pin_name $load]
        }
    }
    set near_extent [tcl::mathfunc::max {*}[lmap d $distances {expr {$d < ($nearest + $farthest) / 2 ? $d : 0.0}}]]
    set far_start [tcl::mathfunc::min {*}[lmap d $distances {expr {$d < ($nearest + $farthest) / 2 ? $farthest : $d}}]]
    set far_x [expr {$driver_x + $side * ($near_extent + $far_start) / 2}]
    set near_x [expr {$driver_x + $side * max(0.0, $nearest - $bank_read_offset)}]
    set far_repeater [insert_buffer -buffer_cell $bank_read_cell -load_pins [get_pins $far] -location [list $far_x $y] \
        -buffer_name bank_read_far -net_name bank_read_far]
    set near_repeater [insert_buffer -buffer_cell $bank_read_cell \
        -load_pins [concat [get_pins $near] [get_pins [get_full_name $far_repeater]/A]] -location [list $near_x $y] \
        -buffer_name bank_read_near -net_name bank_read_near]
    lappend bank_read_new $near_repeater $far_repeater
}
detailed_placement

# Hold the repeaters and the nets around them
foreach repeater $bank_read_new {
    set inst [$block findInst [get_full_name $repeater]]
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}
puts "Bank read repeaters: [llength $bank_read_old] repeaters replaced by [llength $bank_read_new], two on each bank read net"
