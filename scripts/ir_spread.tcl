# Top static drop with spread partition current

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set results $::env(IR_RESULTS)
set supply $::env(IR_SUPPLY)
set m6 [$tech findLayer M6]
set m9 [$tech findLayer M9]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}
proc dbu {value} {
    return [expr {int(round($value * $::dbu))}]
}

# Give M8 and M9 a sheet resistance
# The platform's rules leave both at zero, which makes them ideal. They take 0.4 ohm a square,
# 1.0e-2 kohm/um at their 40 nm width, next to M7's 0.401 from the same rules.
foreach layer {M8 M9} {
    [$tech findLayer $layer] setResistance $::env(IR_TOP_SHEET_OHM)
}
foreach layer {M6 M7 M8 M9} {
    puts [format "IR spread: %s sheet resistance %.4f ohm" $layer [[$tech findLayer $layer] getResistance]]
}

# Replace the supply pins with the bump feed points
# Each point becomes a square pin of the strap's width on the M9 strap of its net under it.
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}
set sources [open $::env(IR_SOURCES)]
set feed_count [dict create VDD 0 VSS 0]
while {[gets $sources line] >= 0} {
    lassign $line net_name layer_name x y
    if {$layer_name ne "M9"} {
        error "feed point ($x, $y) of $net_name is on $layer_name, not M9"
    }
    set point_x [dbu $x]
    set point_y [dbu $y]
    set found {}
    foreach strap [dict get $straps $net_name] {
        lassign $strap x0 y0 x1 y1
        if {$point_x >= $x0 && $point_x <= $x1 && $point_y >= $y0 && $point_y <= $y1} {
            set found $strap
            break
        }
    }
    if {$found eq {}} {
        error "feed point ($x, $y) of $net_name lies on no M9 strap of $net_name"
    }
    lassign $found x0 y0 x1 y1
    set half [expr {($x1 - $x0) / 2}]
    set bterm [lindex [[$block findNet $net_name] getBTerms] 0]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m9 $x0 [expr {max($y0, $point_y - $half)}] $x1 [expr {min($y1, $point_y + $half)}]
    $bpin setPlacementStatus FIRM
    dict incr feed_count $net_name
}
close $sources
puts "IR spread: feed points [dict get $feed_count VDD] on VDD and [dict get $feed_count VSS] on VSS"

# Read the window macros' boxes in the partition's own frame
set macros {}
set spans [open $::env(IR_MACROS)]
while {[gets $spans line] >= 0} {
    if {[lindex $line 0] eq "macro"} {
        lappend macros [lrange $line 2 5]
    }
}
close $spans
if {[llength $macros] != 4} {
    error "expected 4 window macros in the partition, found [llength $macros]"
}

# Find the partitions and their pin rows
# A row is the VDD and VSS strap pair, which stand 0.384 um apart in every row.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "xfr_partition"} {
        lappend partitions $inst
    }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
if {[llength $partitions] != 4} {
    error "expected 4 partitions, found [llength $partitions]"
}
set master [[lindex $partitions 0] getMaster]
set width [um [$master getWidth]]
set height [um [$master getHeight]]
set pins [dict create]
foreach net_name {VDD VSS} {
    set boxes {}
    foreach mpin [[$master findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $m6} {
                error "partition $net_name pin shape on [[$box getTechLayer] getName], not M6"
            }
            lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    dict set pins $net_name [lsort -real -index 1 $boxes]
}
set row_count [llength [dict get $pins VDD]]
if {$row_count != [llength [dict get $pins VSS]] || $row_count == 0} {
    error "partition has [llength [dict get $pins VDD]] VDD and [llength [dict get $pins VSS]] VSS pin straps"
}
set rows {}
foreach vdd [dict get $pins VDD] vss [dict get $pins VSS] {
    lassign $vdd x0 vdd_low x1 vdd_high
    lassign $vss - vss_low - vss_high
    lappend rows [list $x0 $x1 $vdd_low $vdd_high $vss_low $vss_high]
}

# Make tap cells that feed one point of a VDD and a VSS strap
# Each tap has one M6 pin of each net, the size of the strap's width, so the solver takes the
# current of the tap at that point. One master has its VSS pin below, the other its VDD pin. The
# database has no commands that add pins to a master, so the taps come from a LEF written here.
lassign [lindex $rows 0] - - vdd_low vdd_high vss_low vss_high
set strap_width [expr {$vdd_high - $vdd_low}]
set row_offset [expr {abs($vdd_low - $vss_low)}]
set tap_lef [open $results/taps.lef w]
puts $tap_lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach {low_net high_net} {VSS VDD VDD VSS} {
    set tap_name ir_tap_[string tolower $low_net]_low
    puts $tap_lef "MACRO $tap_name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
    puts $tap_lef [format "  SIZE %.3f BY %.3f ;" $strap_width [expr {$row_offset + $strap_width}]]
    foreach net_name [list $low_net $high_net] y0 [list 0.0 $row_offset] {
        puts $tap_lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}] ;"
        puts $tap_lef [format "    PORT\n      LAYER M6 ;\n        RECT 0 %.3f %.3f %.3f ;\n    END\n  END %s" \
            $y0 $strap_width [expr {$y0 + $strap_width}] $net_name]
    }
    puts $tap_lef "END $tap_name"
}
puts $tap_lef "END LIBRARY"
close $tap_lef
read_lef $results/taps.lef
set tap_masters(VSS) [[ord::get_db] findMaster ir_tap_vss_low]
set tap_masters(VDD) [[ord::get_db] findMaster ir_tap_vdd_low]

# Place the partition's pins as plain metal
# The partitions' own supply terminals are cut from the nets, so that their current enters only
# through the taps and the solver joins no two pin shapes except through metal.
set vdd_net [$block findNet VDD]
set vss_net [$block findNet VSS]
set pin_wires(VDD) [odb::dbSWire_create $vdd_net ROUTED]
set pin_wires(VSS) [odb::dbSWire_create $vss_net ROUTED]
proc to_top {inst x y} {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient in {MY R180}} {
        set x [expr {[um [[$inst getMaster] getWidth]] - $x}]
    }
    if {$orient in {MX R180}} {
        set y [expr {[um [[$inst getMaster] getHeight]] - $y}]
    }
    return [list [expr {[um [$box xMin]] + $x}] [expr {[um [$box yMin]] + $y}]]
}
foreach inst $partitions {
    foreach net_name {VDD VSS} {
        [$inst findITerm $net_name] disconnect
        foreach box [dict get $pins $net_name] {
            lassign $box x0 y0 x1 y1
            lassign [to_top $inst $x0 $y0] ax ay
            lassign [to_top $inst $x1 $y1] bx by
            odb::dbSBox_create $pin_wires($net_name) $m6 [dbu [expr {min($ax, $bx)}]] [dbu [expr {min($ay, $by)}]] \
                [dbu [expr {max($ax, $bx)}]] [dbu [expr {max($ay, $by)}]] STRIPE
        }
    }
}

# Plan each partition's current in its own frame
# Point model: the partition's power in equal parts at the middle of each row.
# Spread model: the window macros' power on the rows that cross each macro, evenly along its x span,
# and the rest evenly along every row. Each row is cut at the macros' edges and then into equal
# pieces of at most the segment length, with a tap at the middle of each piece. Every row also has
# a tap without power at each end, to read the drop there.
proc plan_partition {partition_mw macro_mw} {
    global rows macros strap_width row_count
    set segment_limit $::env(IR_SEGMENT_UM)
    set logic_mw [expr {$partition_mw - [llength $macros] * $macro_mw}]
    if {$logic_mw < 0} {
        error "the window macros' [expr {[llength $macros] * $macro_mw}] mW exceed the partition's $partition_mw mW"
    }
    set row_length [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
    set plan {}
    set row_index 0
    foreach row $rows {
        lassign $row x0 x1 vdd_low vdd_high vss_low vss_high
        set row_y [expr {($vdd_low + $vdd_high + $vss_low + $vss_high) / 4}]
        set cuts [list $x0 $x1]
        set densities {}
        foreach macro $macros {
            lassign $macro mx0 my0 mx1 my1
            set macro_rows 0
            foreach other $rows {
                lassign $other - - a b c d
                set other_y [expr {($a + $b + $c + $d) / 4}]
                if {$other_y >= $my0 && $other_y <= $my1} {
                    incr macro_rows
                }
            }
            if {$macro_rows == 0} {
                error "no pin row crosses the window macro at ($mx0, $my0)"
            }
            if {$row_y >= $my0 && $row_y <= $my1} {
                lappend densities [list $mx0 $mx1 [expr {$macro_mw / ($mx1 - $mx0) / $macro_rows}]]
            }
            lappend cuts [expr {max($x0, min($x1, $mx0))}] [expr {max($x0, min($x1, $mx1))}]
        }
        set cuts [lsort -real -unique $cuts]
        set logic_density [expr {$logic_mw / $row_length / $row_count}]
        lappend plan [list point $row_index [expr {($x0 + $x1) / 2}] $row [expr {$partition_mw / $row_count}] 0.0]
        lappend plan [list end $row_index [expr {$x0 + $strap_width / 2}] $row 0.0 0.0]
        lappend plan [list end $row_index [expr {$x1 - $strap_width / 2}] $row 0.0 0.0]
        foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
            set length [expr {$high - $low}]
            if {$length <= 0} continue
            set pieces [expr {int(ceil($length / $segment_limit - 1e-9))}]
            set piece [expr {$length / $pieces}]
            for {set index 0} {$index < $pieces} {incr index} {
                set middle [expr {$low + ($index + 0.5) * $piece}]
                set density $logic_density
                foreach span $densities {
                    lassign $span sx0 sx1 macro_density
                    if {$middle > $sx0 && $middle < $sx1} {
                        set density [expr {$density + $macro_density}]
                    }
                }
                lappend plan [list segment $row_index $middle $row 0.0 [expr {$density * $piece}]]
            }
        }
        incr row_index
    }
    return $plan
}
set row_length [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
set workload_plan [plan_partition $::env(IR_PARTITION_MW) $::env(IR_MACRO_MW)]

# Plan the full-rate partition apart
# Its power and its macros' power come scaled from the caller; the other partitions keep the workload's.
set full_rate $::env(IR_FULL_RATE)
set full_rate_plan {}
if {$full_rate ne ""} {
    if {[lsearch -exact [lmap inst $partitions {$inst getName}] $full_rate] < 0} {
        error "no partition named $full_rate"
    }
    set full_rate_plan [plan_partition $::env(IR_FULL_RATE_MW) $::env(IR_FULL_RATE_MACRO_MW)]
    puts [format "IR spread: %s at full rate, %.2f mW with %.2f mW a window macro" $full_rate \
        $::env(IR_FULL_RATE_MW) $::env(IR_FULL_RATE_MACRO_MW)]
}

# Place the taps on every partition
set taps [open $results/taps.csv w]
puts $taps "tap,partition,kind,row,x,y,point_mw,spread_mw"
set point_power [dict create]
set spread_power [dict create]
set tap_count 0
foreach inst $partitions {
    set partition_name [$inst getName]
    set plan [expr {$partition_name eq $full_rate ? $full_rate_plan : $workload_plan}]
    foreach entry $plan {
        lassign $entry kind row_index x row point_mw spread_mw
        lassign $row - - vdd_low vdd_high vss_low vss_high
        lassign [to_top $inst $x $vdd_low] vdd_x vdd_y0
        lassign [to_top $inst $x $vdd_high] - vdd_y1
        lassign [to_top $inst $x $vss_low] - vss_y0
        lassign [to_top $inst $x $vss_high] - vss_y1
        set low_net [expr {min($vdd_y0, $vdd_y1) < min($vss_y0, $vss_y1) ? "VDD" : "VSS"}]
        set name "ir_tap_${partition_name}_${kind}_${tap_count}"
        set tap [odb::dbInst_create $block $tap_masters($low_net) $name]
        $tap setLocation [dbu [expr {$vdd_x - $strap_width / 2}]] [dbu [expr {min($vdd_y0, $vdd_y1, $vss_y0, $vss_y1)}]]
        $tap setPlacementStatus FIRM
        [$tap findITerm VDD] connect $vdd_net
        [$tap findITerm VSS] connect $vss_net
        dict set point_power $name $point_mw
        dict set spread_power $name $spread_mw
        puts $taps [format "%s,%s,%s,%d,%.4f,%.4f,%.6f,%.6f" $name $partition_name $kind $row_index $vdd_x \
            [expr {(min($vdd_y0, $vdd_y1) + max($vss_y0, $vss_y1)) / 2}] $point_mw $spread_mw]
        incr tap_count
    }
}
close $taps
puts "IR spread: $tap_count taps on [llength $partitions] partitions, $row_count rows of [format %.3f $row_length] um each"

# Place probes on each bank's supply pins
# A probe is a cell without power with one M4 pin of the pin's height, placed on the west end, the
# middle and the east end of every VDD and VSS stripe of the bank. The solver draws a macro's current
# at the middles of its stripes, and a probe reads the grid's voltage where it stands. The probes join
# the net only through the banks' pins, which the solver notes with a warning.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend banks $inst
    }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $banks] == 0} {
    error "no bank macro in the top"
}
set bank_master [[lindex $banks 0] getMaster]
set stripes [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    set mterm [$bank_master findMTerm $net_name]
    if {$mterm eq "NULL"} {
        error "the bank has no $net_name pin"
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict lappend stripes $net_name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
                [$box getTechLayer]]
        }
    }
}
lassign [lindex [dict get $stripes VDD] 0] - stripe_low - stripe_high stripe_layer
set probe_size [expr {$stripe_high - $stripe_low}]
set probe_lef [open $results/probes.lef w]
puts $probe_lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach net_name {VDD VSS} {
    set probe_name ir_probe_[string tolower $net_name]
    puts $probe_lef "MACRO $probe_name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
    puts $probe_lef [format "  SIZE %.3f BY %.3f ;" $probe_size $probe_size]
    puts $probe_lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}] ;"
    puts $probe_lef [format "    PORT\n      LAYER %s ;\n        RECT 0 0 %.3f %.3f ;\n    END\n  END %s" \
        [$stripe_layer getName] $probe_size $probe_size $net_name]
    puts $probe_lef "END $probe_name"
}
puts $probe_lef "END LIBRARY"
close $probe_lef
read_lef $results/probes.lef
set probe_file [open $results/probes.csv w]
puts $probe_file "probe,bank,net,place,x,y"
set probe_count 0
foreach inst $banks {
    set bank_name [string map {\\ {}} [$inst getName]]
    set bank_x0 [um [[$inst getBBox] xMin]]
    set bank_x1 [um [[$inst getBBox] xMax]]
    foreach net_name {VDD VSS} {
        set probe_master [[ord::get_db] findMaster ir_probe_[string tolower $net_name]]
        set net [$block findNet $net_name]
        foreach stripe [dict get $stripes $net_name] {
            lassign $stripe x0 y0 x1 y1 layer
            if {$layer ne $stripe_layer || abs(($y1 - $y0) - $probe_size) > 1e-6} {
                error "bank $net_name pin shape on [$layer getName], [expr {$y1 - $y0}] um high, is not a stripe"
            }
            set middle_y [expr {($y0 + $y1) / 2}]
            foreach place {end middle end} x [list [expr {$x0 + $probe_size / 2}] [expr {($x0 + $x1) / 2}] \
                    [expr {$x1 - $probe_size / 2}]] {
                lassign [to_top $inst $x $middle_y] top_x top_y
                if {$place eq "end"} {
                    set place [expr {$top_x < ($bank_x0 + $bank_x1) / 2 ? "west" : "east"}]
                }
                set name "ir_probe_$probe_count"
                set probe [odb::dbInst_create $block $probe_master $name]
                $probe setLocation [dbu [expr {$top_x - $probe_size / 2}]] [dbu [expr {$top_y - $probe_size / 2}]]
                $probe setPlacementStatus FIRM
                [$probe findITerm $net_name] connect $net
                puts $probe_file [format "%s,%s,%s,%s,%.4f,%.4f" $name $bank_name $net_name $place $top_x $top_y]
                incr probe_count
            }
        }
    }
}
close $probe_file
puts "IR spread: $probe_count probes on the supply pins of [llength $banks] banks"

# Share the top's own power by cell area
# Every core cell but fillers, decaps, taps and ties takes power in proportion to its area, so that
# they total the stated figure. Each bank takes its stated power. With a partition at full rate, the
# cells of the transfer sequencer that serves it take their share times the rate ratio.
set cells {}
set cell_area 0.0
set bank_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master getType] eq "CORE" && ![string match ir_tap_* [$master getName]]} {
        set area [expr {[$master getWidth] * double([$master getHeight])}]
        lappend cells $name $area
        set cell_area [expr {$cell_area + $area}]
    } elseif {[$master getName] eq "fakeram_256x128"} {
        set_pdnsim_inst_power -inst $name -power [expr {$::env(IR_BANK_MW) * 1e-3}]
        incr bank_count
    } elseif {[$master getName] eq "xfr_partition"} {
        set_pdnsim_inst_power -inst $name -power 0.0
    } elseif {![string match ir_tap_* [$master getName]]} {
        set_pdnsim_inst_power -inst $name -power 0.0
    }
}
set sequencer_prefix ""
if {$full_rate ne ""} {
    set sequencer_prefix "g_partition\[[lindex [split $full_rate _] end]\].u_sequencer."
}
set sequencer_count 0
set sequencer_mw 0.0
foreach {name area} $cells {
    set mw [expr {$::env(IR_LOGIC_MW) * $area / $cell_area}]
    if {$sequencer_prefix ne "" && [string first $sequencer_prefix [string map {\\ {}} $name]] == 0} {
        set mw [expr {$mw * $::env(IR_FULL_RATE_RATIO)}]
        set sequencer_mw [expr {$sequencer_mw + $mw}]
        incr sequencer_count
    }
    set_pdnsim_inst_power -inst $name -power [expr {$mw * 1e-3}]
}
puts [format "IR spread: %.1f mW over %d top cells, %.1f mW on each of %d banks" $::env(IR_LOGIC_MW) \
    [expr {[llength $cells] / 2}] $::env(IR_BANK_MW) $bank_count]
if {$sequencer_prefix ne ""} {
    if {$sequencer_count == 0} {
        error "no cell of ${sequencer_prefix}* in the top"
    }
    puts [format "IR spread: %d cells of %s* at full rate, %.3f mW" $sequencer_count $sequencer_prefix $sequencer_mw]
}

# Solve both nets in each case
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach case {point spread} {
    set powers [expr {$case eq "point" ? $point_power : $spread_power}]
    set total 0.0
    dict for {name power} $powers {
        set_pdnsim_inst_power -inst $name -power [expr {$power * 1e-3}]
        set total [expr {$total + $power}]
    }
    puts [format "IR spread: %s model, %.2f mW on the partitions' taps" $case $total]
    foreach net_name {VDD VSS} {
        analyze_power_grid -net $net_name -voltage_file $results/$case.$net_name.voltages.csv \
            -enable_em -em_outfile $results/$case.$net_name.currents.csv
    }
}
puts "IR spread: solved"
