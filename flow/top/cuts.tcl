# Spine cut report

# Name the bus that a net carries
# A net is named by the register, macro pin or port that drives it, found back through the buffers
# that repair added, with bit indices and synthesis numbers dropped.
proc net_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return "port [regsub -all {\[\d+\]} [$bterm getName] {}]"
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return "undriven"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master]} {
            set name [string map {\\ {}} [$inst getName]]
            set name [regsub -all {\[\d+\]} $name {[]}]
            set name [regsub {\$_\w+$} $name {}]
            set name [regsub -all {_\d+_} $name {_}]
            return "$name/[regsub -all {\[\d+\]} [[$driver getMTerm] getName] {}]"
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            return "tie $master"
        }
        set net $input
    }
    return "buffer chain"
}

# Count the signal nets whose pins lie on both sides of a vertical line, by bus
proc cut_nets {x} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cut [expr {round($x * $dbu)}]
    set counts [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set west 0
        set east 0
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            if {[$box xMin] + [$box xMax] < 2 * $cut} { set west 1 } else { set east 1 }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            if {[$box xMin] + [$box xMax] < 2 * $cut} { set west 1 } else { set east 1 }
        }
        if {$west && $east} {
            dict incr counts [net_source $net]
        }
    }
    return $counts
}

# Write the nets through the cuts beside the inner banks
# The inner bank of each group leaves the narrowest passage of the spine, where only M6 crosses the
# bank and M2 to M6 the bands above and below it.
proc write_cut_report {file_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
            set box [$inst getBBox]
            lappend banks [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        }
    }
    set banks [lsort -real -index 0 $banks]
    set channel [open $file_name w]
    set totals {}
    foreach {side bank} [list west [lindex $banks 3] east [lindex $banks 4]] {
        set x [expr {([lindex $bank 0] + [lindex $bank 1]) / 2}]
        set counts [cut_nets $x]
        set total 0
        dict for {bus count} $counts {
            incr total $count
        }
        puts $channel [format "Cut through the %s inner bank at x %.2f um: %d nets" $side $x $total]
        foreach {bus count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
            puts $channel [format "  %5d  %s" $count $bus]
        }
        lappend totals [format "%s %d" $side $total]
    }
    close $channel
    return "nets through the inner-bank cuts: [join $totals {, }]"
}
