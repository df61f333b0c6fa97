# Top clock tree

source flow/top/corners.tcl
source flow/top/insertion.tcl
source flow/top/summary.tcl
read_db $results/placed.odb
set mode func
set scan_enable_free 1
read_sdc constraints/tanana_xfr.sdc
source flow/top/layout_constraints.tcl
source $layer_rc_script
set_wire_rc -signal -layers $signal_estimate_layers
set_dont_use $layout_dont_use
set_opt_config -keep_port_buffers 1
set_routing_layers -signal M2-[lindex [split $top_signal_layers -] 1] -clock $top_clock_layers
set reports $results/reports
file mkdir $reports

# Price clock wires as M5, on which the trees are routed, in place of the platform's higher clock resistance
set_wire_rc -clock -layer M5

# Read the partition's insertion delay L at both corners
set partition_results build/partition
if {[info exists ::env(PARTITION_RESULTS)]} {
    set partition_results $::env(PARTITION_RESULTS)
}
set latency [partition_latency $partition_results {SS FF}]

# Read the floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [list [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]]
proc box_centre {box} {
    global dbu
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set port_location [box_centre [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]]

# Take the bank and partition clock pins off the port's net
# The tree builder would put all twelve on one macro tree, apart from the registers, with the banks
# early and the partitions late. The partitions get their own tree below, and the banks are hung on
# the register tree once it stands.
# A bank's clock comes through its own clock gate, which is taken off the net in its place and stands
# beside the bank's clock pin, sized for the pin's 25 fF.
set bank_pins {}
set partition_pins {}
set banks {}
set bank_gates {}
set bank_hang [dict create]
set bank_gate_cell ICGx3_ASAP7_75t_R
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    if {[$master getName] eq "xfr_partition"} {
        lappend partition_pins $iterm
    } else {
        lappend banks [list [expr {[[$inst getBBox] xMin] / double($dbu)}] $inst]
        set gate ""
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                set gate [$driver getInst]
            }
        }
        if {$gate ne ""} {
            $gate swapMaster [[ord::get_db] findMaster $bank_gate_cell]
            lassign [box_centre [$iterm getBBox]] pin_x pin_y
            $gate setLocation [expr {round($pin_x * $dbu)}] [expr {round($pin_y * $dbu)}]
            lappend bank_gates $gate
            set iterm [$gate findITerm CLK]
        }
        lappend bank_pins $iterm
        dict set bank_hang [$inst getName] $iterm
    }
    $iterm disconnect
}
if {[llength $partition_pins] != 4 || [llength $bank_pins] != 8} {
    error "expected 4 partition and 8 bank clock pins, found [llength $partition_pins] and [llength $bank_pins]"
}

# Find the pin channel of each bank pair, west to east
# The trunk and the partition branches cross the bank row only there, where rows are free.
set banks [lmap entry [lsort -real -index 0 $banks] {lindex $entry 1}]
set bank_pins_by_x [lmap inst $banks {dict get $bank_hang [$inst getName]}]
set bank_clock_pins_by_x [lmap inst $banks {format %s/clk [$inst getName]}]
set channels {}
foreach {west_bank east_bank} $banks {
    lappend channels [expr {([[$west_bank getBBox] xMax] + [[$east_bank getBBox] xMin]) / 2.0 / $dbu}]
}
puts "Clock tree: pin channels at [lmap x $channels {format %.2f $x}] um"

# Insert one clock buffer and return its instance
# A buffer that lands in a placement region joins the region's group, since the legalizer keeps other
# cells out of it.
set clock_buffer BUFx12_ASAP7_75t_SL
set clock_instances {}
proc add_clock_buffer {name location args} {
    global block dbu clock_buffer clock_instances
    set sta_inst [insert_buffer -buffer_cell $clock_buffer -location $location -buffer_name $name -net_name $name {*}$args]
    set inst [$block findInst [get_full_name $sta_inst]]
    lassign $location x y
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
                [lindex [$region getGroups] 0] addInst $inst
            }
        }
    }
    lappend clock_instances $inst
    return $inst
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

# Make the register root and the centre node at the die centre
# The port's net first feeds the register root alone, then the centre buffer, which drives the root
# and the partition branches.
set register_root [add_clock_buffer clock_registers $centre -net clk]
set centre_buffer [add_clock_buffer clock_centre $centre -net clk]
set centre_net [output_net $centre_buffer]

# Build the partition branches from the centre node
# Each branch buffer stands on the centre line in the pin channel under its pair of partition clock
# pins, so its net runs straight up and down the channel to both, about 47 um each way.
foreach iterm $partition_pins {
    $iterm connect $centre_net
}
set partition_branches {}
foreach side {west east} {
    set pins {}
    set pin_x {}
    foreach iterm $partition_pins {
        lassign [box_centre [$iterm getBBox]] x y
        if {($side eq "west") == ($x < [lindex $centre 0])} {
            lappend pins [get_pins "[[$iterm getInst] getName]/clk"]
            lappend pin_x $x
        }
    }
    set pin_x [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2}]
    set nearest [lindex [lsort -real -index 1 [lmap x $channels {list $x [expr {abs($x - $pin_x)}]}]] 0 0]
    lappend partition_branches [add_clock_buffer clock_partition_$side [list $nearest [lindex $centre 1]] -load_pins $pins]
}

# Build the trunk from the port to the centre node
# One buffer stands in each pin channel that the centre line crosses on the way, and one beside the
# port. Each is inserted after the port, so they go in from the centre outwards.
set trunk_x [lsort -real -decreasing [lmap x $channels {
    expr {$x > [lindex $port_location 0] && $x < [lindex $centre 0] ? $x : [continue]}
}]]
lappend trunk_x [expr {[lindex $port_location 0] + 1.0}]
foreach x $trunk_x {
    add_clock_buffer clock_trunk [list $x [lindex $centre 1]] -net clk
}
puts "Clock tree: trunk of [llength $trunk_x] buffers from the port to the centre"

# Keep the trunk and the partition branches as built
# The register root is left free, since the tree builder makes it the root of its tree.
[$block findNet clk] setDoNotTouch 1
foreach inst $clock_instances {
    if {$inst eq $register_root} {
        continue
    }
    $inst setDoNotTouch 1
    [output_net $inst] setDoNotTouch 1
}

# Move each clock gate to the middle of the flops that it gates
# Placement leaves a gate at the end of its flops' column nearest its enable logic, up to 80 um from
# the far flops. After routing, that gated net took 22 ps of wire and an 82 ps slew into its buffers,
# and its flops arrived 45 ps after the mean.
set moved_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst in $bank_gates} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [box_centre [[$iterm getInst] getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr loads
    }
    if {!$loads} continue
    set master [$inst getMaster]
    $inst setLocation [expr {round(($sum_x / $loads) * $dbu - [$master getWidth] / 2)}] \
        [expr {round(($sum_y / $loads) * $dbu - [$master getHeight] / 2)}]
    incr moved_gates
}
detailed_placement
check_placement
puts "Clock tree: $moved_gates clock gates moved to the middle of their flops"

# Build the register trees of clk and hclk
# The tree builder starts below the held trunk, at the register root, and balances the flops behind
# clock gates against the rest. Given the root's net and the gated nets as its only nets, it left
# every gated flop about 100 ps behind the others.
set register_skew 30
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_skew $register_skew
estimate_parasitics -placement

# Take a clock arrival at the slow corner, midway between early and late
proc slow_arrival {pin} {
    lindex [clock_arrival $pin SS] 1
}
proc mean_slow_arrival {pins} {
    set times [lmap pin $pins {slow_arrival $pin}]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Sample the top's flops on clk for the balance
# Every eighth flop by name stands in for all of them, which keeps each measurement short.
set sinks [clock_sinks]
set flop_sample {}
foreach kind {flops gated_flops} {
    set index 0
    foreach pin [lsort [dict get $sinks $kind]] {
        if {$index % 8 == 0 && [lindex [clock_arrival $pin SS] 0] eq "clk"} {
            lappend flop_sample $pin
        }
        incr index
    }
}
set partition_pin_names [dict get $sinks partition_pins]

# Insert a held buffer beside a clock cell, ahead of its input
proc add_pad {name inst {input A}} {
    set input_net [[$inst findITerm $input] getNet]
    set held [$inst isDoNotTouch]
    set net_held [$input_net isDoNotTouch]
    $input_net setDoNotTouch 0
    $inst setDoNotTouch 0
    set pad [add_clock_buffer $name [box_centre [$inst getBBox]] -load_pins [get_pins "[$inst getName]/$input"]]
    $input_net setDoNotTouch $net_held
    $inst setDoNotTouch $held
    $pad setDoNotTouch 1
    [output_net $pad] setDoNotTouch 1
}

# Balance the flops behind each clock gate against the ungated flops
# The tree builder balances gated branches coarsely: on one placement the flops behind the pull-slot
# and request gates came 40 to 58 ps after the ungated flops, for 111 ps of spread. A gate whose
# flops run more than 12 ps late takes its clock from the tree net, within 80 um, that brings them
# nearest the ungated flops' mean, each of the six best by estimate being timed. A gate whose flops
# run more than 12 ps early gets a pad buffer ahead of its clock pin.
proc gated_flop_pins {gate} {
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [output_net $inst]
            } elseif {[[$inst getMaster] isSequential]} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}
proc sample_pins {pins count} {
    set step [expr {max(1, [llength $pins] / $count)}]
    set sample {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        lappend sample [lindex $pins $index]
    }
    return $sample
}
# Move a pin to another net, through the tree builder's hold on its nets
proc move_pin {iterm net} {
    set old [$iterm getNet]
    set old_held [$old isDoNotTouch]
    set held [$net isDoNotTouch]
    $old setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $old setDoNotTouch $old_held
    $net setDoNotTouch $held
}
set gate_tolerance 12.0
set gate_reach 80.0
set gate_trials 6
set ungated_sample [sample_pins [lmap pin [dict get $sinks flops] {
    expr {[lindex [clock_arrival $pin SS] 0] eq "clk" ? $pin : [continue]}
}] 64]
set gate_target [mean_slow_arrival $ungated_sample]
set gate_sources {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [behind_gate [$inst findITerm A]]} continue
    set arrival [clock_arrival "[$inst getName]/Y" SS]
    if {[lindex $arrival 0] eq "clk"} {
        lappend gate_sources [list $inst [box_centre [$inst getBBox]] [lindex $arrival 1]]
    }
}
set moved 0
set padded 0
set left_nets {}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || $gate in $bank_gates} continue
    set clock_pin "[$gate getName]/CLK"
    if {[lindex [clock_arrival $clock_pin SS] 0] ne "clk"} continue
    set sample [sample_pins [gated_flop_pins $gate] 8]
    if {![llength $sample]} continue
    set excess [expr {[mean_slow_arrival $sample] - $gate_target}]
    if {$excess < -$gate_tolerance} {
        add_pad clock_gate_pad $gate CLK
        incr padded
        continue
    }
    if {$excess <= $gate_tolerance} continue
    set wanted [expr {[slow_arrival $clock_pin] - $excess}]
    lassign [box_centre [$gate getBBox]] gate_x gate_y
    set ranked {}
    foreach source $gate_sources {
        lassign $source inst location arrival
        set distance [expr {abs([lindex $location 0] - $gate_x) + abs([lindex $location 1] - $gate_y)}]
        if {$distance <= $gate_reach} {
            lappend ranked [list [expr {abs($arrival + 0.2 * $distance - $wanted)}] $inst]
        }
    }
    set clock_input [$gate findITerm CLK]
    set original [$clock_input getNet]
    set best [list $original [expr {abs($excess)}]]
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$gate_trials - 1}]] {
        move_pin $clock_input [output_net [lindex $entry 1]]
        estimate_parasitics -placement
        set miss [expr {abs([mean_slow_arrival $sample] - $gate_target)}]
        if {$miss < [lindex $best 1]} {
            set best [list [$clock_input getNet] $miss]
        }
    }
    move_pin $clock_input [lindex $best 0]
    if {[lindex $best 0] ne $original} {
        incr moved
        lappend left_nets $original
    }
}

# Remove the buffers that fed only a moved gate
foreach net [lsort -unique $left_nets] {
    if {[llength [$net getITerms]] == 1} {
        set orphan [[lindex [$net getITerms] 0] getInst]
        if {[string match clkbuf* [$orphan getName]]} {
            odb::dbInst_destroy $orphan
            odb::dbNet_destroy $net
        }
    }
}
detailed_placement
estimate_parasitics -placement
puts [format "Clock tree: %d clock gates moved to earlier tree nets and %d padded, against the ungated flops' %.1f ps" \
    $moved $padded $gate_target]

# Balance the top's flops against the partition flops at the slow corner
# The top's flops should be clocked L after the partition pins. The side that runs early gets one
# more buffer at a time, at its root, until the offset is within the tolerance or changes sign.
# After the balance, the repairs bring the top's flops 13 to 14 ps earlier and the extracted wires 7 to
# 10 ps later again, so the routed flops come within 3 ps of this reading and the balance aims at L.
set balance_tolerance 10.0
set extraction_allowance 0.0
set mean_latency [lindex [dict get $latency SS] 1]
set pads 0
while {1} {
    set offset [expr {[mean_slow_arrival $flop_sample] - [mean_slow_arrival $partition_pin_names]}]
    set error [expr {$offset + $extraction_allowance - $mean_latency}]
    puts [format "Clock tree: top flops %.1f ps after the partition pins at SS, against L of %.1f ps less %.1f ps" \
        $offset $mean_latency $extraction_allowance]
    if {abs($error) <= $balance_tolerance || ([info exists last_error] && $error * $last_error < 0) || $pads >= 4} {
        break
    }
    if {$error > 0} {
        foreach branch $partition_branches {
            add_pad clock_partition_pad $branch
        }
        puts "Clock tree: one pad stage added to the partition branches"
    } else {
        add_pad clock_register_pad $register_root
        puts "Clock tree: one pad stage added ahead of the register root"
    }
    incr pads
    set last_error $error
    detailed_placement
    estimate_parasitics -placement
}

# Feed each bank pair from the centre node through buffers of its own
# A pair's feed buffer stands on the centre line in the pair's pin channel and takes the centre node's
# clock, and the pair buffer at the top of the channel drives both banks' clock gates, so every pair
# has the same structure whatever the placement. The register tree below the root is built anew for
# each placement, so the banks' lead over the top's flops is set after it: pad stages go in ahead of
# the pair buffer until the pair lies within half a stage of its target, 25 ps ahead of the mean of
# the top's flops. The lead eases the banks' input hold and gives the bank read to the push stations
# the time that the request register to the banks loses. The banks are the earliest sinks, so the lead
# adds to the clock spread: routed, the pairs led by 44 to 60 ps for a target of 40, and the spread
# over both levels was 94 ps. For a target of 25, the pad stages gave 31 to 34 ps and routing 40 to
# 49 ps, with a spread of 86 ps, so the target is 15 ps.
set bank_lead 15.0
set bank_most_pads 6
set bank_target [expr {[mean_slow_arrival $flop_sample] - $bank_lead}]
proc pin_name {iterm} {
    format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
}
set centre_held [$centre_net isDoNotTouch]
$centre_net setDoNotTouch 0
set bank_pairs {}
set channel_index 0
foreach {west_pin east_pin} $bank_pins_by_x {west_clock east_clock} $bank_clock_pins_by_x {
    set channel_x [lindex $channels $channel_index]
    incr channel_index
    set west_location [box_centre [$west_pin getBBox]]
    set east_location [box_centre [$east_pin getBBox]]
    set location [list [expr {([lindex $west_location 0] + [lindex $east_location 0]) / 2}] \
        [expr {([lindex $west_location 1] + [lindex $east_location 1]) / 2}]]
    foreach iterm [list $west_pin $east_pin] {
        $iterm connect $centre_net
    }
    set loads [get_pins [list [pin_name $west_pin] [pin_name $east_pin]]]
    set feed [add_clock_buffer clock_bank_feed [list $channel_x [lindex $centre 1]] -load_pins $loads]
    set pair_buffer [add_clock_buffer clock_banks $location -load_pins $loads]
    foreach inst [list $feed $pair_buffer] {
        $inst setDoNotTouch 1
        [output_net $inst] setDoNotTouch 1
    }
    lappend bank_pairs [list $pair_buffer [list $west_clock $east_clock]]
}
$centre_net setDoNotTouch $centre_held
detailed_placement
estimate_parasitics -placement

# Pad each pair up to its target
set bank_pads 0
foreach pair $bank_pairs {
    lassign $pair pair_buffer clock_pins
    set half_stage 10.0
    for {set pads 0} {$pads < $bank_most_pads} {incr pads} {
        set arrival [mean_slow_arrival $clock_pins]
        if {$arrival >= $bank_target - $half_stage} break
        add_pad clock_bank_pad $pair_buffer
        detailed_placement
        estimate_parasitics -placement
        set half_stage [expr {max(5.0, ([mean_slow_arrival $clock_pins] - $arrival) / 2)}]
        incr bank_pads
    }
}
puts "Clock tree: $bank_pads pad stages ahead of the bank pairs"
foreach pin $bank_clock_pins_by_x {
    puts [format "Clock tree: %s at %.1f ps against %.1f ps" $pin [slow_arrival $pin] $bank_target]
}

# Report insertion delay and skew by kind of sink
puts "Clock tree: [report_insertion $reports/cts_insertion.txt {SS FF} $latency figures]"
report_clock_skew -include_internal_latency > $reports/cts_skew.txt
report_clock_skew -hold -include_internal_latency >> $reports/cts_skew.txt
report_cts -out_file $reports/cts_tree.txt

# Hold the whole clock network as built, and fix its cells in place
# Timing repair would otherwise move clock edges by a few picoseconds for single paths, which the
# partitions' flops cannot follow. Left movable, clock buffers were pushed by the legalizer past a
# full band into the edge strip beyond a partition, and their flops arrived 50 ps late.
proc clock_network {net} {
    set cells {}
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|ICG)} $master_name] && [[$iterm getMTerm] getName] in {A CLK}} {
            lappend cells $inst
            lassign [clock_network [output_net $inst]] below_cells below_nets
            lappend cells {*}$below_cells
            lappend nets {*}$below_nets
        }
    }
    list $cells $nets
}
foreach port {clk hclk} {
    lassign [clock_network [$block findNet $port]] cells nets
    foreach inst $cells {
        $inst setDoNotTouch 1
        $inst setPlacementStatus FIRM
    }
    foreach net $nets {
        $net setDoNotTouch 1
    }
    puts "Clock tree: $port held with [llength $cells] cells and [llength $nets] nets"
}

# Stitch the chains again, one clock net after another
source flow/top/scan_restitch.tcl

# Read the constraints again, so that port delays count from the mean arrival of the built tree
# The wires are estimated first, since the register nearest the mean arrival is chosen as they are read.
estimate_parasitics -placement
set clock_tree_built 1
read_sdc constraints/tanana_xfr.sdc
source flow/top/layout_constraints.tcl

# Repair setup, then hold at both corners
# Hold keeps 10 ps in hand, because flat timing across both levels reads hold a few ps worse than
# the top alone with the partition's view.
set setup_margin 10
set hold_margin 10
repair_design

# Take out the repeaters that no path needs, and repair setup and hold
source flow/top/repeater_recovery.tcl
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize the new cells
detailed_placement
check_placement

# Report timing at each corner
estimate_parasitics -placement
set summary [open $reports/cts_summary.txt w]
report_corners cts $reports $summary
puts $summary "Clock tree: [report_insertion $reports/cts_insertion.txt {SS FF} $latency figures]"
with_output_to_variable area_text { report_design_area }
puts $summary [string trim $area_text]
puts $summary [hold_buffer_share]
close $summary
report_cell_usage -verbose > $reports/cts_cells.txt

# Save
write_db $results/cts.odb
