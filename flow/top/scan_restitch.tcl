# Top scan chains stitched again by clock net

# The chains were stitched by location before the tree, so that most links joined flops on different
# leaf nets of the tree, and hold repair put 4,275 buffers on 2,929 such links. Each chain keeps its
# flops, its ends and its length, and takes its flops one leaf net after another: the nets follow
# their mean place in the old order, and the flops keep their old order within a net.
set block [ord::get_db_block]

# Tell a scan flop by its master, which repair may have sized beyond the scan swap's pairs
proc is_scan_flop {inst} {
    regexp {^SDF} [[$inst getMaster] getName]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc scan_pin_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Trace one chain back from its scan_out port, through inserted buffers, to the net of its first flop
proc trace_chain {index} {
    global block
    set port [$block findBTerm "scan_out\[$index\]"]
    if {$port eq "NULL"} {
        error "chain $index has no scan_out port"
    }
    set flops {}
    set head ""
    set net [$port getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[is_scan_flop $driver]} {
            set flops [linsert $flops 0 $driver]
            set net [[$driver findITerm SI] getNet]
            set head $net
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "chain $index runs through [$driver getName] ($master)"
        }
    }
    if {![llength $flops]} {
        error "chain $index holds no flop"
    }
    list $head $flops
}

# Order a chain's flops by clock net
proc order_by_clock_net {flops} {
    set positions [dict create]
    set index 0
    foreach inst $flops {
        dict lappend positions [[[$inst findITerm CLK] getNet] getName] $index
        incr index
    }
    set last_net [[[[lindex $flops end] findITerm CLK] getNet] getName]
    set ranked {}
    dict for {net places} $positions {
        set mean [expr {[tcl::mathop::+ {*}$places] / double([llength $places])}]
        if {$net eq $last_net} {
            set mean 1e30
        }
        lappend ranked [list $mean $net]
    }
    set ordered {}
    foreach entry [lsort -real -index 0 $ranked] {
        foreach place [dict get $positions [lindex $entry 1]] {
            lappend ordered [lindex $flops $place]
        }
    }
    # Keep the old last flop last, since it is no synchronizer stage and its net already leads to scan_out
    set last [lindex $flops end]
    set ordered [lsearch -all -inline -not -exact $ordered $last]
    lappend ordered $last
    list $ordered [dict size $positions]
}

# Count the links that change clock net
proc clock_net_changes {flops} {
    set changes 0
    for {set index 1} {$index < [llength $flops]} {incr index} {
        if {[[[lindex $flops $index] findITerm CLK] getNet] ne [[[lindex $flops [expr {$index - 1}]] findITerm CLK] getNet]} {
            incr changes
        }
    }
    return $changes
}

# Restitch every chain
set chain_total 0
foreach {clock count} $top_chain_counts {
    incr chain_total $count
}
set changes_before 0
set changes_after 0
for {set index 0} {$index < $chain_total} {incr index} {
    lassign [trace_chain $index] head flops
    lassign [order_by_clock_net $flops] ordered nets
    incr changes_before [clock_net_changes $flops]
    incr changes_after [clock_net_changes $ordered]
    foreach inst $ordered {
        [$inst findITerm SI] disconnect
    }
    set link $head
    foreach inst $ordered {
        [$inst findITerm SI] connect $link
        set link [scan_pin_net [$inst findITerm QN]]
    }
    puts "Scan restitch: chain $index, [llength $ordered] flops on $nets clock nets"
}
puts "Scan restitch: $changes_before links between clock nets before, $changes_after after"

# Remove the buffers and nets that the old links left without loads
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set found 1
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
puts "Scan restitch: $removed buffers left without loads removed"
