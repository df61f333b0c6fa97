# Top-level buffer report

set database $::env(BUFFER_DATABASE)
set netlist $::env(BUFFER_NETLIST)
set placed_netlist $::env(BUFFER_PLACED_NETLIST)
set report_file $::env(BUFFER_REPORT)
set class_file $::env(BUFFER_CLASSES)
file mkdir [file dirname $report_file] [file dirname $class_file]
file delete -force $report_file $class_file

# Read the routed top
if {![file readable $database]} {
    error "cannot read the routed database $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "tanana_xfr"} {
    error "$database holds no tanana_xfr block"
}
set dbu [$block getDbUnitsPerMicron]
puts "Buffer report: read $database, [llength [$block getInsts]] instances"

# Collect the standard cells of a netlist by instance name
# A netlist escapes a name with brackets as a whole, and the database escapes each bracket, so both
# are compared without backslashes.
proc netlist_cells {path} {
    if {![file readable $path]} {
        error "cannot read the netlist $path"
    }
    set channel [open $path]
    set cells [dict create]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(\S+_ASAP7_75t_\S+)\s+\\?(\S+)\s+\(} $line -> master name]} {
            dict set cells [string map {\\ {}} $name] $master
        }
    }
    close $channel
    if {![dict size $cells]} {
        error "no standard cells found in $path"
    }
    puts "Buffer report: [dict size $cells] standard cells in $path"
    return $cells
}
set synthesized [netlist_cells $netlist]
set placed [netlist_cells $placed_netlist]

# Sort masters into kinds
proc master_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return block
    }
    switch -glob -- [$master getType] {
        CORE_SPACER - CORE_WELLTAP - ENDCAP* {
            return physical
        }
        CORE_TIE* {
            return tie
        }
    }
    if {[regexp {^(BUF|HB)} $name]} {
        return buffer
    }
    if {[regexp {^(INV|CKINV)} $name]} {
        return inverter
    }
    if {[regexp {^ICG} $name]} {
        return clock_gate
    }
    if {[$master isSequential]} {
        return flop
    }
    return logic
}
proc area_of {master} {
    global dbu
    expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}
}
proc add_to {name key value} {
    upvar 1 $name sums
    set sums($key) [expr {([info exists sums($key)] ? $sums($key) : 0.0) + $value}]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Count the synthesized netlist by kind
set kind_names {flop flops clock_gate {clock gates} logic logic inverter inverters buffer buffers tie {tie cells}}
array set synthesis_count {}
dict for {name master_name} $synthesized {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "cell $master_name of $name is in no library of the database"
    }
    incr synthesis_count([master_kind $master])
}

# Sort the routed cells by kind, and by whether synthesis placed them
set kinds [dict create]
set inserted [dict create]
array set routed_count {}
array set routed_area {}
foreach inst [$block getInsts] {
    set kind [master_kind [$inst getMaster]]
    dict set kinds $inst $kind
    if {$kind in {block physical}} continue
    set origin [expr {[dict exists $synthesized [string map {\\ {}} [$inst getName]]] ? "synthesis" : "inserted"}]
    if {$origin eq "inserted"} {
        dict set inserted $inst 1
    }
    incr routed_count($origin,$kind)
    add_to routed_area $origin,$kind [area_of [$inst getMaster]]
}

# Trace the clock networks from their ports
# Buffers, inverters and clock gates on the way are clock cells, whatever their names.
set clock_cells [dict create]
set clock_nets {}
foreach port {clk hclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock port $port is missing or unconnected"
    }
    lappend clock_nets [$bterm getNet]
}
while {[llength $clock_nets]} {
    set net [lindex $clock_nets end]
    set clock_nets [lrange $clock_nets 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [dict get $kinds $inst]
        if {$kind in {buffer inverter} || ($kind eq "clock_gate" && [[$iterm getMTerm] getName] eq "CLK")} {
            if {![dict exists $clock_cells $inst]} {
                dict set clock_cells $inst 1
                set below [output_net $inst]
                if {$below ne "NULL"} {
                    lappend clock_nets $below
                }
            }
        }
    }
}
puts "Buffer report: [dict size $clock_cells] cells on the clock networks"

# Give the location of a pin in microns
proc iterm_point {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}
proc bterm_point {bterm} {
    global dbu
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Name the end of a net for grouping: a port, a macro or partition pin, a register, or logic
proc general_name {name} {
    set name [string map {\\ {}} $name]
    regsub {\$_.*$} $name {} name
    regsub -all {\[\d+\]} $name {[*]} name
    regsub {\[\*\]$} $name {} name
    return $name
}
proc iterm_label {iterm} {
    global kinds
    set inst [$iterm getInst]
    switch [dict get $kinds $inst] {
        block {
            set owner [expr {[[$inst getMaster] getName] eq "xfr_partition" ? "partition" : "bank"}]
            return "$owner [general_name [[$iterm getMTerm] getName]]"
        }
        flop - clock_gate {
            return [general_name [$inst getName]]
        }
    }
    return logic
}
proc bterm_label {bterm} {
    regsub {^me\d_} [general_name [$bterm getName]] {me*_} name
    return "port $name"
}

# Name logic by the registers, pins or ports nearest to it, backward for a driver and forward for a load
# The most common name at the first level that holds any is taken, up to six levels of logic away.
proc nearest_label {inst direction} {
    global kinds
    set level [list $inst]
    set seen [dict create $inst 1]
    for {set depth 0} {$depth < 6 && [llength $level]} {incr depth} {
        set found [dict create]
        set next {}
        foreach cell $level {
            foreach iterm [$cell getITerms] {
                if {$direction eq "backward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL SCAN RESET}} continue
                foreach other [$net getITerms] {
                    if {$direction eq "backward" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                    set neighbour [$other getInst]
                    if {[dict exists $seen $neighbour]} continue
                    dict set seen $neighbour 1
                    set label [iterm_label $other]
                    if {$label eq "logic"} {
                        lappend next $neighbour
                    } else {
                        dict incr found $label
                    }
                }
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq ($direction eq "backward" ? "INPUT" : "OUTPUT")} {
                        dict incr found [bterm_label $bterm]
                    }
                }
            }
        }
        if {[dict size $found]} {
            return [lindex [lsort -integer -decreasing -stride 2 -index 1 $found] 0]
        }
        set level [lrange $next 0 199]
    }
    return unknown
}

# Give the kind of endpoint that a load pin is
proc endpoint_kind {iterm} {
    global kinds
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [dict get $kinds $inst] {
        block {
            return [expr {[[$inst getMaster] getName] eq "xfr_partition" ? "partition pins" : "bank pins"}]
        }
        flop {
            if {$pin eq "SI"} {
                return "scan chain links"
            }
            if {$pin eq "SE"} {
                return "scan enable pins"
            }
            return "flop inputs"
        }
        clock_gate {
            return "clock gate enables"
        }
    }
    return logic
}

# Walk each original net from its real driver through the inserted buffers and inverters to its real loads
# Each buffer notes the buffer that drives it, so that every load can be credited to the buffers above it.
proc transparent {inst} {
    global kinds inserted clock_cells
    expr {[dict exists $inserted $inst] && [dict get $kinds $inst] in {buffer inverter} && ![dict exists $clock_cells $inst]}
}
set trees {}
set parent [dict create]
set reach [dict create]
set serves [dict create]
set group_of [dict create]
set net_of [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL SCAN RESET}} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne ""} {
        if {[transparent [$driver getInst]]} continue
        set source [iterm_label $driver]
        if {$source eq "logic"} {
            set source "logic from [nearest_label [$driver getInst] backward]"
        }
        set origin [iterm_point $driver]
    } else {
        set port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port $bterm
            }
        }
        if {$port eq ""} continue
        set source [bterm_label $port]
        set origin [bterm_point $port]
    }
    set buffers {}
    set loads {}
    set pending [list [list $net ""]]
    while {[llength $pending]} {
        lassign [lindex $pending end] current above
        set pending [lrange $pending 0 end-1]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[transparent $inst]} {
                lappend buffers $inst
                dict set parent $inst $above
                set below [output_net $inst]
                if {$below ne "NULL"} {
                    lappend pending [list $below $inst]
                }
            } else {
                lappend loads [list [iterm_point $iterm] pin $iterm $above]
            }
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads [list [bterm_point $bterm] port [bterm_label $bterm] $above]
            }
        }
    }
    if {![llength $buffers]} continue

    # Credit each load's distance from the driver, and its kind, to every buffer above it
    lassign $origin origin_x origin_y
    set farthest 0.0
    set far_load {}
    foreach load $loads {
        lassign $load point kind end above
        set distance [expr {abs([lindex $point 0] - $origin_x) + abs([lindex $point 1] - $origin_y)}]
        if {$distance >= $farthest} {
            set farthest $distance
            set far_load $load
        }
        set endpoint [expr {$kind eq "port" ? "ports" : [endpoint_kind $end]}]
        for {set buffer $above} {$buffer ne ""} {set buffer [dict get $parent $buffer]} {
            if {![dict exists $reach $buffer] || [dict get $reach $buffer] < $distance} {
                dict set reach $buffer $distance
            }
            dict set serves $buffer $endpoint 1
        }
    }

    # Name the net's group by its driver and its farthest load
    set sink none
    if {[llength $far_load]} {
        lassign $far_load point kind sink
        if {$kind eq "pin"} {
            set iterm $sink
            set sink [iterm_label $iterm]
            if {$sink eq "logic"} {
                set sink "logic to [nearest_label [$iterm getInst] forward]"
            }
        }
    }
    set group "$source -> $sink"
    foreach buffer $buffers {
        dict set group_of $buffer $group
        dict set net_of $buffer [$net getName]
    }
    lappend trees [list [$net getName] $group $farthest [llength $loads] $buffers]
}
puts "Buffer report: [llength $trees] original nets hold inserted buffers"

# Class each inserted buffer and inverter by what it serves
# Clock cells go by the network that they are on, and hold and port buffers by the names that their
# steps give. The cells that the other repairs name, and those of the scan enable's tree and the bank reads, are
# repeaters where a load below them lies long_net or more from the net's real driver, Manhattan, and
# short-net repair otherwise. Any other name, or a cell that no real driver reaches, is other.
set long_net 50.0
set classes {clock {clock tree} hold {hold} repeater {repeaters on long nets} port {port buffers} \
    repair {timing repair on short nets} other {other}}
proc classify {inst} {
    global clock_cells reach kinds long_net
    set name [$inst getName]
    if {[dict exists $clock_cells $inst]} {
        return clock
    }
    if {![dict exists $reach $inst]} {
        return other
    }
    if {[regexp {^hold\d+$} $name] && [dict get $kinds $inst] eq "buffer"} {
        return hold
    }
    if {[regexp {^(input|output)\d+$} $name] || [regexp {^scan_out_buffer_\d+$} $name]} {
        return port
    }
    if {[regexp {^(rebuffer|max_length|load_slew|split|wire|remap)\d+$} $name] || [regexp {^scan_enable_(leaf|branch)_\d+$} $name]
            || [regexp {^bank_read_(near|far)\d+$} $name]} {
        return [expr {[dict get $reach $inst] >= $long_net ? "repeater" : "repair"}]
    }
    return other
}
set class_of [dict create]
array set class_count {}
array set class_area {}
array set name_count {}
array set name_area {}
array set serve_count {}
array set step_count {}
array set step_area {}
array set hold_masters {}
foreach inst [dict keys $inserted] {
    set kind [dict get $kinds $inst]
    if {$kind ni {buffer inverter}} continue
    set class [classify $inst]
    dict set class_of $inst $class
    incr class_count($class,$kind)
    incr class_count($class)
    set area [area_of [$inst getMaster]]
    add_to class_area $class $area
    regsub {\d.*$} [$inst getName] {*} pattern
    incr name_count($pattern,$class)
    incr name_count($pattern)
    add_to name_area $pattern $area
    set step [expr {[dict exists $placed [string map {\\ {}} [$inst getName]]] ? "placement" : "later"}]
    incr step_count($step,$class)
    add_to step_area $step,$class $area
    if {$class eq "hold"} {
        incr hold_masters([[$inst getMaster] getName])
    }
    if {[dict exists $serves $inst]} {
        set endpoints [dict keys [dict get $serves $inst]]
        set endpoint [expr {[llength $endpoints] == 1 ? [lindex $endpoints 0] : "several kinds"}]
    } else {
        set endpoint "clock pins"
        if {$class ne "clock"} {
            set endpoint "nothing"
        }
    }
    incr serve_count($endpoint,$class)
    incr serve_count($endpoint)
}
set inserted_total [dict size $class_of]
set routed_total 0
set routed_area_total 0.0
foreach key [array names routed_count] {
    incr routed_total $routed_count($key)
    set routed_area_total [expr {$routed_area_total + $routed_area($key)}]
}
puts "Buffer report: $inserted_total inserted buffers and inverters of $routed_total cells"

# Give a median
proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# Give a share in percent
proc share {part whole} {
    expr {$whole ? 100.0 * $part / $whole : 0.0}
}
proc count_of {name key} {
    upvar 1 $name counts
    expr {[info exists counts($key)] ? $counts($key) : 0}
}
proc area_sum {name key} {
    upvar 1 $name areas
    expr {[info exists areas($key)] ? $areas($key) : 0.0}
}
set lines {}

# Write the cells of the top by kind
lappend lines "Top-level buffers of tanana_xfr" ""
lappend lines "Routed database: $database"
lappend lines "Synthesized netlist: $netlist"
lappend lines "Written by scripts/buffer_report.tcl (make buffer-report)." ""
lappend lines "Standard cells of the top, without the partitions, macros, fillers and taps"
lappend lines [format "%-32s %10s %10s %12s %8s" kind synthesis routed "area um2" "of area"]
foreach {kind label} $kind_names {
    set routed [expr {[count_of routed_count synthesis,$kind] + [count_of routed_count inserted,$kind]}]
    set area [expr {[area_sum routed_area synthesis,$kind] + [area_sum routed_area inserted,$kind]}]
    lappend lines [format "%-32s %10d %10d %12.1f %7.1f%%" $label [count_of synthesis_count $kind] $routed \
        $area [share $area $routed_area_total]]
}
lappend lines [format "%-32s %10d %10d %12.1f %7.1f%%" total [dict size $synthesized] $routed_total \
    $routed_area_total 100.0]
lappend lines "" "The layout steps inserted [count_of routed_count inserted,buffer] buffers,\
    [count_of routed_count inserted,inverter] inverters, [count_of routed_count inserted,logic] logic cells\
    and [count_of routed_count inserted,tie] tie cells." ""

# Write the classes
lappend lines "Inserted buffers and inverters by class (long net: a load $long_net um or more from the real driver)"
lappend lines [format "%-30s %8s %9s %10s %10s %12s" class buffers inverters "area um2" "of cells" "of cell area"]
set class_total_area 0.0
foreach {class label} $classes {
    set area [area_sum class_area $class]
    set class_total_area [expr {$class_total_area + $area}]
    lappend lines [format "%-30s %8d %9d %10.1f %9.1f%% %11.1f%%" $label [count_of class_count $class,buffer] \
        [count_of class_count $class,inverter] $area [share [count_of class_count $class] $routed_total] \
        [share $area $routed_area_total]]
}
lappend lines [format "%-30s %8d %9d %10.1f %9.1f%% %11.1f%%" total [count_of routed_count inserted,buffer] \
    [count_of routed_count inserted,inverter] $class_total_area [share $inserted_total $routed_total] \
    [share $class_total_area $routed_area_total]] ""

# Write the instance names in each class
set class_keys [dict keys $classes]
lappend lines "Instance names by class"
lappend lines [format "%-24s %8s %8s %8s %8s %8s %8s %10s" name {*}$class_keys "area um2"]
foreach pattern [lsort -unique [lmap key [array names name_count *,*] {lindex [split $key ,] 0}]] {
    lappend lines [format "%-24s %8d %8d %8d %8d %8d %8d %10.1f" $pattern {*}[lmap class $class_keys {
        count_of name_count $pattern,$class
    }] $name_area($pattern)]
}
lappend lines "" "Hold buffers by cell: [join [lmap master [lsort [array names hold_masters]] {
    format "%s %d" $master $hold_masters($master)
}] {, }]" ""

# Write the step that inserted each class
# A cell that the placed netlist holds was inserted at placement, and any other by the clock tree
# stage's repairs or the routed ECO.
lappend lines "Inserted cells by the step that inserted them"
lappend lines [format "%-30s %10s %12s %10s %12s" class placement "area um2" later "area um2"]
foreach {class label} $classes {
    lappend lines [format "%-30s %10d %12.1f %10d %12.1f" $label [count_of step_count placement,$class] \
        [area_sum step_area placement,$class] [count_of step_count later,$class] [area_sum step_area later,$class]]
}
lappend lines ""

# Write what the cells of each class drive
lappend lines "Inserted cells by the kind of endpoint that they drive"
lappend lines [format "%-24s %8s %8s %8s %8s %8s %8s" endpoint {*}$class_keys]
foreach endpoint [lsort [lmap key [array names serve_count *,*] {lindex [split $key ,] 0}]] {
    if {[info exists written($endpoint)]} continue
    set written($endpoint) 1
    lappend lines [format "%-24s %8d %8d %8d %8d %8d %8d" $endpoint {*}[lmap class $class_keys {
        count_of serve_count $endpoint,$class
    }]]
}
lappend lines ""

# Count the scan chain links that join flops on different clock nets, and the hold buffers on them
# Each link is followed back from a scan input through inserted buffers to the flop that drives it.
set links 0
set same_clock 0
set held_links 0
set held_same_clock 0
set link_holds 0
set link_clocks [dict create]
foreach inst [$block getInsts] {
    if {[dict get $kinds $inst] ne "flop"} continue
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} continue
    set net [$scan_input getNet]
    set holds 0
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![transparent $driver]} break
        if {[dict get $class_of $driver] eq "hold"} {
            incr holds
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$driver eq "" || [dict get $kinds $driver] ne "flop"} continue
    incr links
    dict set link_clocks [[$inst findITerm CLK] getNet] 1
    set shared [expr {[[$driver findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]}]
    incr same_clock $shared
    if {$holds} {
        incr held_links
        incr held_same_clock $shared
        incr link_holds $holds
    }
}
lappend lines "Scan chain links: $links from flop to flop, $same_clock of them between flops on the same clock net,\
    over [dict size $link_clocks] clock nets."
lappend lines "$held_links links carry $link_holds hold buffers, and $held_same_clock of those links join flops on the same clock net." ""

# Write the distances that the buffers span
# A buffer's distance is that from the net's real driver to the farthest load below it.
set bounds {25 50 100 150 200 250 300 1e9}
array set span_count {}
dict for {inst class} $class_of {
    if {![dict exists $reach $inst]} continue
    set distance [dict get $reach $inst]
    foreach bound $bounds {
        if {$distance < $bound} break
    }
    incr span_count($bound,$class)
    incr span_count($bound)
}
lappend lines "Inserted cells by the distance from the real driver to the farthest load below them"
lappend lines [format "%-12s %8s %8s %8s %8s %8s %8s" "um" hold repeater port repair other total]
set low 0
foreach bound $bounds {
    set range [expr {$bound > 1e6 ? "$low and more" : "$low to $bound"}]
    lappend lines [format "%-12s %8d %8d %8d %8d %8d %8d" $range {*}[lmap class {hold repeater port repair other} {
        count_of span_count $bound,$class
    }] [count_of span_count $bound]]
    set low $bound
}
lappend lines ""

# Measure how far the length repair's buffers stand from the cell or port that drives them
set hops {}
dict for {inst class} $class_of {
    if {![regexp {^max_length\d+$} [$inst getName]]} continue
    set input [$inst findITerm A]
    set origin ""
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set origin [iterm_point $iterm]
        }
    }
    foreach bterm [[$input getNet] getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set origin [bterm_point $bterm]
        }
    }
    if {$origin eq ""} continue
    set point [iterm_point $input]
    lappend hops [expr {abs([lindex $point 0] - [lindex $origin 0]) + abs([lindex $point 1] - [lindex $origin 1])}]
}
if {[llength $hops]} {
    set hops [lsort -real $hops]
    set count [llength $hops]
    lappend lines [format "Length repair buffers: %d, from their driver %.1f um at the median, %.1f and %.1f um at the quartiles." \
        $count [lindex $hops [expr {$count / 2}]] [lindex $hops [expr {$count / 4}]] [lindex $hops [expr {3 * $count / 4}]]] ""
}

# Sort the buffers of signal nets into buses, by what they drive and then by their group's name
# The first pattern that matches the group wins.
set buses {
    {scan enable} {^port scan_en ->}
    {resets} {reset}
    {bank read data to the push stations} {^(logic from )?bank rd_out}
    {bank request registers to the bank pins} {-> (logic to )?bank }
    {writers to the bank request registers} {-> (logic to )?g_bank\[\*\]\.u_arbiter}
    {pull data from the partitions} {^(logic from )?partition pull_data}
    {push data to the partitions} {-> (logic to )?partition push_}
    {push crossbar selects} {u_push_crossbar}
    {commands, pull requests and completions} {partition (cmd|cmpl|pull_request)_}
    {microengine ports} {port me\*_|partition me_}
    {sequencers} {u_sequencer}
    {ingress} {ingress}
    {egress} {egress}
    {AHB-Lite and register access} {ahb|u_register_access|u_event_counters}
    {scan ports} {scan_(in|out)}
}
proc bus_of {inst} {
    global buses serves group_of
    if {[dict exists $serves $inst] && [dict keys [dict get $serves $inst]] eq "{scan chain links}"} {
        return "scan chain links"
    }
    set group [dict get $group_of $inst]
    foreach {bus pattern} $buses {
        if {[regexp -- $pattern $group]} {
            return $bus
        }
    }
    return "other nets"
}
array set bus_count {}
array set bus_area {}
array set bus_reach {}
array set bus_nets {}
dict for {inst class} $class_of {
    if {![dict exists $group_of $inst]} continue
    set bus [bus_of $inst]
    incr bus_count($bus,$class)
    incr bus_count($bus)
    add_to bus_area $bus [area_of [$inst getMaster]]
    lappend bus_reach($bus) [dict get $reach $inst]
    set bus_nets($bus,[dict get $net_of $inst]) 1
}
set bus_names [lsort -unique [concat [dict keys $buses] {{scan chain links} {other nets}}]]
set bus_order [lsort -integer -decreasing -index 0 [lmap bus $bus_names {list [count_of bus_count $bus] $bus}]]
lappend lines "Inserted cells on signal nets by bus (distance: real driver to the farthest load below each cell)"
lappend lines [format "%6s %6s %8s %6s %6s %6s %6s %6s %8s %8s  %s" nets cells "area um2" hold repeat port repair \
    other "median um" "most um" bus]
foreach entry $bus_order {
    lassign $entry total bus
    if {!$total} continue
    lappend lines [format "%6d %6d %8.1f %6d %6d %6d %6d %6d %8.1f %8.1f  %s" [llength [array names bus_nets $bus,*]] \
        $total $bus_area($bus) {*}[lmap class {hold repeater port repair other} {count_of bus_count $bus,$class}] \
        [median $bus_reach($bus)] [tcl::mathfunc::max {*}$bus_reach($bus)] $bus]
}
lappend lines ""

# Sum the nets of each group
# A group is named by the net's driver and its farthest load. Logic is named by the nearest
# registers, pins or ports behind a driver or ahead of a load.
set groups [dict create]
foreach tree $trees {
    lassign $tree name group distance load_count buffers
    dict lappend groups $group $tree
}
set ranked {}
dict for {group members} $groups {
    set total 0
    foreach tree $members {
        incr total [llength [lindex $tree 4]]
    }
    lappend ranked [list $total $group]
}
set ranked [lsort -integer -decreasing -index 0 $ranked]
set group_limit 20
lappend lines "The $group_limit net groups with the most inserted cells, of [dict size $groups]\
    (distance: real driver to farthest load, Manhattan)"
lappend lines [format "%6s %6s %6s %6s %6s %6s %6s %7s %8s %8s  %s" nets cells hold repeat port repair other loads \
    "median um" "most um" "group: driver -> farthest load"]
foreach entry [lrange $ranked 0 [expr {$group_limit - 1}]] {
    lassign $entry total group
    set members [dict get $groups $group]
    array unset in_group
    foreach tree $members {
        foreach buffer [lindex $tree 4] {
            incr in_group([dict get $class_of $buffer])
        }
    }
    set distances [lmap tree $members {lindex $tree 2}]
    set load_counts [lmap tree $members {lindex $tree 3}]
    lappend lines [format "%6d %6d %6d %6d %6d %6d %6d %7d %8.1f %8.1f  %s" [llength $members] $total \
        {*}[lmap class {hold repeater port repair other} {count_of in_group $class}] [median $load_counts] \
        [median $distances] [tcl::mathfunc::max {*}$distances] $group]
}
set rest_nets 0
set rest_cells 0
foreach entry [lrange $ranked $group_limit end] {
    incr rest_cells [lindex $entry 0]
    incr rest_nets [llength [dict get $groups [lindex $entry 1]]]
}
lappend lines [format "%6d %6d  in the other %d groups" $rest_nets $rest_cells [expr {max(0, [llength $ranked] - $group_limit)}]] ""

# Write the nets with the most inserted cells
set net_limit 10
lappend lines "The $net_limit nets with the most inserted cells"
lappend lines [format "%6s %7s %8s  %-24s %s" cells loads "most um" net "group"]
foreach tree [lrange [lsort -integer -decreasing -command {apply {{a b} {
        expr {[llength [lindex $a 4]] - [llength [lindex $b 4]]}
    }}} $trees] 0 [expr {$net_limit - 1}]] {
    lassign $tree name group distance load_count buffers
    lappend lines [format "%6d %7d %8.1f  %-24s %s" [llength $buffers] $load_count $distance [string map {\\ {}} $name] $group]
}
lappend lines ""

# Check that every inserted buffer and inverter has exactly one class
set classed 0
foreach class $class_keys {
    incr classed [count_of class_count $class]
}
if {$classed != $inserted_total} {
    error "$classed cells classed of $inserted_total inserted buffers and inverters"
}
set other [count_of class_count other]
lappend lines "Every inserted buffer and inverter is in exactly one class; $other could not be classed and stand as other."

# Write the report
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
foreach {class label} $classes {
    puts [format "Buffer report: %-28s %6d cells %8.1f um2" $label [count_of class_count $class] [area_sum class_area $class]]
}
puts "Buffer report: written to $report_file"

# List the class of every cell and macro of the top, for the power report
# Every cell on the clock networks is clock tree, except the clock gates. The logic that the repair
# steps insert (remap) stays in logic with the synthesized cells that it replaces.
set list_labels {clock {clock tree} hold {hold buffers} repeater {repeaters on long nets} port {port buffers} \
    repair {timing repair on short nets} other {other buffers}}
set kind_labels {flop flops clock_gate {clock gates} logic logic buffer logic inverter logic tie {tie cells} \
    physical physical}
array set listed {}
set channel [open $class_file w]
puts $channel "instance\tclass"
foreach inst [$block getInsts] {
    set kind [dict get $kinds $inst]
    if {$kind eq "block"} {
        set class [expr {[[$inst getMaster] getName] eq "xfr_partition" ? "partitions" : "banks"}]
    } elseif {$kind ne "clock_gate" && [dict exists $clock_cells $inst]} {
        set class "clock tree"
    } elseif {[dict exists $class_of $inst]} {
        set class [dict get $list_labels [dict get $class_of $inst]]
    } else {
        set class [dict get $kind_labels $kind]
    }
    puts $channel "[string map {\\ {}} [$inst getName]]\t$class"
    incr listed($class)
}
close $channel
puts "Buffer report: classes of [llength [$block getInsts]] cells and macros written to $class_file\
    ([join [lmap class [lsort [array names listed]] {format "%s %d" $class $listed($class)}] {, }])"
