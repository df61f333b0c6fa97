# Partition port budgets from measured clock arrivals

source flow/top/corners.tcl
set reports [string trimright $results /]/reports
set budget_file constraints/xfr_partition_budgets.sdc
if {[info exists ::env(BUDGET_FILE)]} {
    set budget_file $::env(BUDGET_FILE)
}
set corners {SS FF}

# Read the routed top and its extracted wires with the sign-off constraints of functional mode
read_db $results/final.odb
set mode func
set clock_tree_built 1
foreach corner $corners {
    read_spef -corner $corner $results/final.spef
}
read_sdc constraints/tanana_xfr.sdc

# Read the partition's reference terms and registers
set terms [dict create]
set references [dict create]
set channel [open $reports/partition_reference.txt]
foreach line [split [read $channel] "\n"] {
    switch -- [lindex $line 0] {
        port {
            lassign $line kind name direction corner side term
            dict set terms $direction $name $corner $side $term
        }
        reference {
            lassign $line kind corner pin early late mean
            dict set references $corner [list $pin $early $late $mean]
        }
    }
}
close $channel
foreach corner $corners {
    if {![dict exists $references $corner]} {
        error "the partition reference of $corner is missing from $reports/partition_reference.txt"
    }
}

# Give the worst path of a check, with times in ps and each clock path and the data path as {pin time ...}
proc worst_path {args} {
    with_output_to_variable text { report_checks {*}$args -format json -digits 6 }
    if {![regexp {"slack": ([-0-9.e+]+)} $text -> slack]} {
        return ""
    }
    set path [dict create slack [expr {$slack * 1e12}]]
    foreach key {data_arrival_time crpr margin} {
        if {![regexp "\"$key\": (\[-0-9.e+\]+)" $text -> value]} {
            error "no $key in the path report of $args"
        }
        dict set path $key [expr {$value * 1e12}]
    }
    foreach key {source_clock_path source_path target_clock_path} {
        set points {}
        set start [string first "\"$key\": \[" $text]
        if {$start >= 0} {
            set section [string range $text $start [string first "\n  \]" $text $start]]
            foreach {whole pin} [regexp -all -inline {"pin": "([^"]*)"} $section] \
                    {whole time} [regexp -all -inline {"arrival": ([-0-9.e+]+)} $section] {
                lappend points $pin [expr {$time * 1e12}]
            }
        }
        dict set path $key $points
    }
    return $path
}

# Give the partition's term of a port, or where the port has no path there, the term of its direction
# that gives the tightest budget. A larger term makes an input budget smaller and an output budget larger.
proc partition_term {direction name corner side} {
    global terms
    if {[dict exists $terms $direction $name $corner $side]} {
        return [dict get $terms $direction $name $corner $side]
    }
    set known {}
    dict for {other by_corner} [dict get $terms $direction] {
        if {[dict exists $by_corner $corner $side]} {
            lappend known [dict get $by_corner $corner $side]
        }
    }
    if {![llength $known]} {
        error "the partition has no $side term of any $direction at $corner"
    }
    set tightest [expr {($direction eq "input") == ($side eq "max") ? "min" : "max"}]
    tcl::mathfunc::$tightest {*}$known
}

# Take the clock arrival at a pin midway between early and late
proc mean_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at $pin at $corner"
    }
    expr {($early + $late) / 2.0}
}

# Find the partitions and their clock pins
set block [ord::get_db_block]
set instances {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "xfr_partition"} {
        lappend instances [$inst getName]
    }
}
set instances [lsort $instances]
if {[llength $instances] != 4} {
    error "expected 4 partitions, found [llength $instances]"
}
puts "Budgets: partitions [join $instances {, }]"

# Measure what the top's paths leave at every partition pin
# Each budget is the time of the top's event at the pin, in the partition's frame (the top's arrival at its
# clock pin on that path taken off), less the partition's term. The partition's own timing then sees each
# boundary path as the top does, but for its own port drivers and loads. A microengine port never gets less
# than the top's port budget with the port buffer and wire, because the specification locks that budget.
set budgets [dict create]
set floors [dict create]
set unmeasured [dict create]
foreach instance $instances {
    set clock_pin [get_pins $instance/clk]
    foreach iterm [[$block findInst $instance] getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set name [$mterm getName]
        set pin_name "$instance/$name"
        set pin [get_pins $pin_name]
        set direction [expr {[$mterm getIoType] eq "INPUT" ? "input" : "output"}]
        set microengine [string match me_* $name]
        foreach corner $corners {
            foreach side {max min} {
                if {$direction eq "input"} {
                    set path [worst_path -to $pin -path_delay $side -scenes $corner]
                } else {
                    set path [worst_path -from $clock_pin -through $pin -path_delay $side -scenes $corner]
                }
                if {$path eq ""} {
                    dict set unmeasured $name 1
                    continue
                }
                set term [partition_term $direction $name $corner $side]
                set clock_path [dict get $path [expr {$direction eq "input" ? "target_clock_path" : "source_clock_path"}]]
                if {[lindex $clock_path end-1] ne "$instance/clk"} {
                    error "the $side path at $pin_name at $corner is not clocked at $instance/clk"
                }
                if {$direction eq "input"} {
                    set partition_clock [lindex [dict get $path target_clock_path] end]
                    set top_register [lrange [dict get $path source_clock_path] end-1 end]
                    set event [expr {[dict get $path data_arrival_time] - $partition_clock - [dict get $path crpr]}]
                    set budget [expr {$event - $term}]
                    set floor [expr {[dict get $path data_arrival_time] - [lindex $top_register 1]}]
                } else {
                    set partition_clock [lindex [dict get $path source_clock_path] end]
                    set top_register [lrange [dict get $path target_clock_path] end-1 end]
                    set at_pin [dict get [dict get $path source_path] [get_full_name $pin]]
                    set required [expr {$side eq "max" ? $at_pin + [dict get $path slack] : $at_pin - [dict get $path slack]}]
                    set budget [expr {$term - ($required - $partition_clock)}]
                    set floor [expr {[dict get $path data_arrival_time] - $at_pin + [dict get $path margin]}]
                }
                set record [list $budget $instance $corner $top_register $partition_clock]
                set worse [expr {$side eq "max" ? ">" : "<"}]
                if {![dict exists $budgets $name $side] || [expr "$budget $worse [lindex [dict get $budgets $name $side] 0]"]} {
                    dict set budgets $name $side $record
                }
                if {$microengine} {
                    if {![dict exists $floors $name $side] || [expr "$floor $worse [dict get $floors $name $side]"]} {
                        dict set floors $name $side $floor
                    }
                }
            }
        }
        dict set budgets $name direction $direction
    }
}

# Hold microengine budgets to the top's port budgets
set floored 0
dict for {name floor_sides} $floors {
    dict for {side floor} $floor_sides {
        set budget [lindex [dict get $budgets $name $side] 0]
        if {($side eq "max" && $floor > $budget) || ($side eq "min" && $floor < $budget)} {
            dict set budgets $name $side [lreplace [dict get $budgets $name $side] 0 0 $floor]
            dict set budgets $name $side [linsert [dict get $budgets $name $side] end floor]
            incr floored
        }
    }
}
puts "Budgets: $floored microengine figures held at the top's port budget with its buffer and wire"

# Join the bits of each bus for the report, keeping the worst bit and the lowest max
set groups [dict create]
set members [dict create]
dict for {name sides} $budgets {
    if {![dict exists $sides max] || ![dict exists $sides min]} {
        continue
    }
    set group [regsub {\[\d+\]$} $name {}]
    set pattern [expr {$group eq $name ? $name : "$group\[*\]"}]
    dict set groups $group pattern $pattern
    dict set groups $group direction [dict get $sides direction]
    dict lappend members $group $name
    foreach side {max min} {
        set record [dict get $sides $side]
        set worse [expr {$side eq "max" ? ">" : "<"}]
        if {![dict exists $groups $group $side] || [expr "[lindex $record 0] $worse [lindex [dict get $groups $group $side] 0]"]} {
            dict set groups $group $side $record
        }
    }
    set max_budget [lindex [dict get $sides max] 0]
    if {![dict exists $groups $group lowest_max] || $max_budget < [dict get $groups $group lowest_max]} {
        dict set groups $group lowest_max $max_budget
    }
}

# Sort ports into microengine and spine ports by direction
proc port_kind {name direction} {
    set place [expr {[string match me_* $name] ? "Microengine" : "Spine"}]
    return "$place ${direction}s"
}

# Write one budget a port, rounded outwards to 0.1 ps
# Writing a new file and renaming it keeps the old file whole if this session stops.
set lines [list "# Partition port budgets, generated by scripts/partition_budgets.tcl" \
    "# Rebuild them with make budgets rather than editing this file." ""]
lappend lines "# Measured on [string trimright $results /]/final.odb with its extracted wires, and the partition's reference terms in"
lappend lines "# $reports/partition_reference.txt. Each delay counts from the mean clock arrival at the"
lappend lines "# partition's registers and is the worst of the four partitions at SS and FF."
foreach kind {{Microengine inputs} {Microengine outputs} {Spine inputs} {Spine outputs}} {
    set command [expr {[string match *inputs $kind] ? "set_input_delay" : "set_output_delay"}]
    set block_lines {}
    foreach name [lsort -dictionary [dict keys $budgets]] {
        set sides [dict get $budgets $name]
        if {![dict exists $sides max] || ![dict exists $sides min]} {
            continue
        }
        if {[port_kind $name [dict get $sides direction]] ne $kind} {
            continue
        }
        set most [expr {ceil([lindex [dict get $sides max] 0] * 10) / 10.0}]
        set least [expr {floor([lindex [dict get $sides min] 0] * 10) / 10.0}]
        lappend block_lines [format "%s {*}\$outside -max %.1f \[get_ports {%s}\]" $command $most $name]
        lappend block_lines [format "%s {*}\$outside -min %.1f \[get_ports {%s}\]" $command $least $name]
    }
    if {[llength $block_lines]} {
        lappend lines "" "# $kind" {*}$block_lines
    }
}
set left [lsort [lmap name [dict keys $unmeasured] {expr {[dict exists $groups [regsub {\[\d+\]$} $name {}]] ? [continue] : $name}}]]
if {[llength $left]} {
    lappend lines "" "# No path of the top in functional mode reaches these ports, so their first estimates stay:"
    lappend lines "# [join [lsort -unique [lmap name $left {regsub {\[\d+\]$} $name {[*]}}]] {, }]"
}
set output [open $budget_file.new w]
puts $output [join $lines "\n"]
close $output
file rename -force $budget_file.new $budget_file
puts "Budgets: [llength [concat {*}[dict values $members]]] ports in [dict size $groups] groups written to $budget_file"

# Report each group with the path that sets it, and each partition's clock pin
set report [open $reports/partition_budgets.txt w]
puts $report "Partition port budgets from the top's clock tree, ps"
puts $report ""
foreach corner $corners {
    lassign [dict get $references $corner] pin early late mean
    puts $report [format "%s partition reference %s: early %.1f, late %.1f; registers' mean %.1f" \
        $corner $pin $early $late $mean]
    foreach instance $instances {
        puts $report [format "%s %s/clk mean arrival %.1f, partition registers at %.1f" $corner $instance \
            [mean_arrival [get_pins $instance/clk] $corner] [expr {[mean_arrival [get_pins $instance/clk] $corner] + $mean}]]
    }
}
puts $report ""
puts $report [format "%-28s %-6s %5s %8s %8s %-14s %8s %-14s %s" group dir bits "low max" max "from" min "from" \
    "top register of the worst setup path"]
foreach group [lsort [dict keys $groups]] {
    set line [format "%-28s %-6s %5d %8.1f" [dict get $groups $group pattern] [dict get $groups $group direction] \
        [llength [dict get $members $group]] [dict get $groups $group lowest_max]]
    foreach side {max min} {
        lassign [dict get $groups $group $side] budget instance corner top_register partition_clock held
        append line [format " %8.1f %-14s" $budget "[string range $instance end end] $corner[expr {$held eq "floor" ? " floor" : ""}]"]
    }
    lassign [dict get $groups $group max] budget instance corner top_register partition_clock
    if {[llength $top_register]} {
        append line [format " %s at %.1f" {*}$top_register]
    } else {
        append line " the top's port"
    }
    append line [format ", partition clock %.1f" $partition_clock]
    puts $report $line
}
if {[llength $left]} {
    puts $report ""
    puts $report "Without a path of the top: [join $left {, }]"
}
close $report
puts "Budgets: report in $reports/partition_budgets.txt"
