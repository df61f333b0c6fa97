# Top scan enable tree

# scan_en is constant in each mode and changes only between shift and capture, inside the window that
# the integration notes give, so its tree is built for slew and load alone, like a slow clock. Left to
# repair, its 9,509 loads took 907 buffers in chains that were sized for wire length from one driver.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set enable_net [$block findNet scan_en]
if {$enable_net eq "NULL"} {
    error "no scan_en net"
}

# Collect the loads with their places, through the buffers that placement put on the net
# Those buffers are removed, and the loads joined to the port's net.
set enable_loads {}
set enable_pins {}
set nets [list $enable_net]
set removed_buffers 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            incr removed_buffers
        } elseif {$net ne $enable_net} {
            lappend enable_pins $iterm
        }
    }
    if {$net ne $enable_net} {
        odb::dbNet_destroy $net
    }
}
foreach iterm $enable_pins {
    $iterm connect $enable_net
}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
    }
    lappend enable_loads [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Split a set of loads along its longer side until each part is small enough
proc split_loads {loads most} {
    if {[llength $loads] <= $most} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $most] [split_loads [lrange $sorted $half end] $most]
}
proc load_centre {loads} {
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
        set sum_x [expr {$sum_x + [lindex $load 0]}]
        set sum_y [expr {$sum_y + [lindex $load 1]}]
    }
    list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
}

# Insert one tree buffer for a group of loads
# A buffer that lands in a placement region joins the region's group, since the legalizer keeps other
# cells out of it.
proc add_enable_buffer {name cell loads} {
    global block dbu
    set location [load_centre $loads]
    set sta_inst [insert_buffer -buffer_cell $cell -location $location -buffer_name $name -net_name $name \
        -load_pins [get_pins [lmap load $loads {lindex $load 2}]]]
    set inst [$block findInst [get_full_name $sta_inst]]
    lassign $location x y
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
                [lindex [$region getGroups] 0] addInst $inst
            }
        }
    }
    return $inst
}

# Build two levels: leaf buffers over about 40 loads each, and branch buffers over about 16 leaves
set leaf_loads 40
set branch_leaves 16
set leaf_cell BUFx4_ASAP7_75t_R
set branch_cell BUFx12f_ASAP7_75t_R
set branches [split_loads $enable_loads [expr {$leaf_loads * $branch_leaves}]]
set branch_index 0
set leaf_index 0
foreach branch $branches {
    add_enable_buffer scan_enable_branch_$branch_index $branch_cell $branch
    foreach leaf [split_loads $branch $leaf_loads] {
        add_enable_buffer scan_enable_leaf_$leaf_index $leaf_cell $leaf
        incr leaf_index
    }
    incr branch_index
}
puts "Scan enable: $removed_buffers placement buffers removed, [llength $enable_loads] loads on $leaf_index leaf and $branch_index branch buffers"
