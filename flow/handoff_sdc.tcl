# Hand-off constraints

set level $::env(LEVEL)
set mode $::env(MODE)
set results $::env(RESULTS)
set design [dict get {partition xfr_partition top tanana_xfr} $level]
source flow/$level/corners.tcl
read_db $results/final.odb

# Read the extracted wires into both corners
foreach corner {SS FF} {
    read_spef -corner $corner $results/final.spef
}

# Give the lines of a constraints file, read once
proc source_lines {file} {
    global source_files
    if {![info exists source_files($file)]} {
        set channel [open $file]
        set source_files($file) [split [read $channel] "\n"]
        close $channel
    }
    return $source_files($file)
}

# Give the comment block above an exception command in its source file, past any exception commands between
# An exception without a comment has no reason, which the hand-off must not pass on.
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis \
    set_disable_timing set_clock_groups}
proc exception_reason {file line} {
    global exception_commands
    set lines [source_lines $file]
    set reason {}
    set index [expr {$line - 2}]
    while {$index >= 0} {
        set text [string trim [lindex $lines $index]]
        if {[string match "#*" $text]} {
            set reason [linsert $reason 0 [string trimleft $text "# "]]
        } elseif {$text eq "" || [llength $reason]} {
            break
        } else {
            # Step over the whole statement, which may continue over several lines
            set start $index
            while {$start > 0 && [string match {*\\} [lindex $lines [expr {$start - 1}]]]} {
                incr start -1
            }
            set words [split [string trim [lindex $lines $start]]]
            if {[lindex $words 0] ni $exception_commands} {
                break
            }
            set index $start
        }
        incr index -1
    }
    join $reason "\n"
}

# Give the reason of a command found by its text, where the reader gives no line
# The reader evaluates the top file of the constraints as a whole, so only a file that it sources keeps its lines.
proc exception_reason_by_text {file text} {
    set first [string trim [lindex [split $text "\n"] 0]]
    set reasons {}
    set line 0
    foreach source_line [source_lines $file] {
        incr line
        if {[string trim $source_line] eq $first} {
            lappend reasons [exception_reason $file $line]
        }
    }
    if {[llength [lsort -unique $reasons]] != 1} {
        return ""
    }
    lindex $reasons 0
}

# Write an argument as SDC, with timing objects by name
proc sdc_words {value} {
    if {![llength $value] || ![sta::is_object [lindex $value 0]]} {
        return $value
    }
    set getters {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets LibertyCell get_lib_cells}
    set names [dict create]
    foreach object $value {
        if {![sta::is_object $object]} {
            error "mixed timing objects and words in one argument: $value"
        }
        dict lappend names [dict get $getters [sta::object_type $object]] [get_full_name $object]
    }
    set parts {}
    dict for {getter list} $names {
        lappend parts "\[$getter {[join $list { }]}\]"
    }
    if {[llength $parts] == 1} {
        return [lindex $parts 0]
    }
    return "\[list [join $parts { }]\]"
}

# Record each exception as it is read, with its reason
set exceptions {}
set unexplained {}
proc record_exception {command arguments frame} {
    global exceptions unexplained constraints_file
    set reason ""
    if {[dict exists $frame file]} {
        set reason [exception_reason [dict get $frame file] [dict get $frame line]]
    } elseif {[dict exists $frame cmd]} {
        set reason [exception_reason_by_text $constraints_file [dict get $frame cmd]]
    }
    set words [list $command]
    foreach argument $arguments {
        lappend words [sdc_words $argument]
    }
    if {$reason eq ""} {
        lappend unexplained [join $words " "]
    }
    lappend exceptions [list $reason [join $words " "] $command $arguments]
}
foreach command $exception_commands {
    rename $command original_$command
    proc $command {args} [format {
        record_exception %1$s $args [info frame -1]
        uplevel 1 [list original_%1$s {*}$args]
    } $command]
}

# Evaluate this mode's constraints on the built tree
# The wires are read first, because the port budgets count from the register nearest the mean clock
# arrival at both corners, and that register is chosen on the routed tree. The top goes without port drivers,
# since the chip supplies its own. The partition keeps the top's measured drivers, because its input budgets end
# at their inputs.
set clock_tree_built 1
set port_drivers [expr {$level eq "partition"}]
set constraints_file constraints/$design.sdc
read_sdc $constraints_file
if {[llength $unexplained]} {
    error "exceptions without a reason in the comment above them: [join $unexplained {; }]"
}

# Write them as plain commands
set sdc_file $::env(SDC_FILE)
write_sdc -digits 6 $sdc_file.written

# Replace the written exceptions with the recorded ones and their reasons
set channel [open $sdc_file.written]
set written [split [read $channel] "\n"]
close $channel
file delete $sdc_file.written
set kept {}
set statement {}
foreach line $written {
    lappend statement $line
    if {[string match {*\\} $line]} {
        continue
    }
    if {[lindex [split [string trim [lindex $statement 0]]] 0] ni $exception_commands} {
        lappend kept {*}$statement
    }
    set statement {}
}
set text [join $kept "\n"]

# Drop the slow library's name from the port drivers, so that every corner finds the cell in its own library
regsub -all -- {-library \S+ (-lib_cell)} $text {\1} text

# Name the clock arrivals that the port delays count from
set header [list "# $design, mode $mode, evaluated on the routed layout with its extracted wires"]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach corner {SS FF} {
        lappend arrivals [format "%.1f ps at %s" [mean_clock_arrival $name $corner] $corner]
    }
    lappend header "# Mean arrival of $name at the registers from its port: [join $arrivals {, }]"
}
lappend header "# Port delays count from the clock arrival at their -reference_pin, the register nearest that mean."
if {$port_drivers} {
    lappend header "# Port drivers are those of the level's sign-off, each input's the top's cell that its budget ends at."
} else {
    lappend header "# No port has a driving cell: set your own at every input, the clocks included."
}

set exception_lines {}
lappend exception_lines "###############################################################################"
lappend exception_lines "# Timing exceptions, each with its reason"
lappend exception_lines "###############################################################################"
foreach exception $exceptions {
    lassign $exception reason command
    foreach line [split $reason "\n"] {
        lappend exception_lines "# $line"
    }
    lappend exception_lines $command
}
set channel [open $sdc_file w]
puts $channel [join $header "\n"]
puts $channel $text
puts $channel [join $exception_lines "\n"]
close $channel
puts "Hand-off constraints: $sdc_file, [llength $exceptions] exceptions with their reasons"

# Give a clock's register nearest its mean arrival at one corner, with its early and late arrivals there
# Registers are taken as the reference is chosen: rising-edge flops clocked by the clock, without macros and
# clock gates, each at the midpoint of its early and late arrivals.
proc corner_reference {clock corner} {
    set clock [get_clocks $clock]
    set name [get_name $clock]
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} {
            continue
        }
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
            continue
        }
        with_output_to_variable arrival_text { report_arrival -scene $corner -digits 6 $pin }
        if {[regexp "\\($name \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $arrival_text -> early late]} {
            lappend times [list [get_full_name $pin] [expr {$early - $rise}] [expr {$late - $rise}]]
        }
    }
    if {![llength $times]} {
        error "no register of $name has a rising arrival at $corner"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap time $times { expr {([lindex $time 1] + [lindex $time 2]) / 2} }]] / [llength $times]}]
    set ranked [lmap time $times { linsert $time 0 [expr {abs(([lindex $time 1] + [lindex $time 2]) / 2 - $mean)}] }]
    return [lrange [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] 1 end]
}

# Give what the views hold of the clock's latency on the paths of a bound without clock latency from ports
# Each group of ends comes with the time to take off the bound: at a register, the latest early clock arrival
# of its clock's registers, and at an output, the arrival that the output's -max delay was moved by. Nothing
# is given for a bound of another form.
proc bound_groups {arguments corner output_shifts} {
    set options {}
    set from_ports 0
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set argument [lindex $arguments $index]
        if {$argument in {-from -to}} {
            set objects [lindex $arguments [incr index]]
            if {$argument eq "-from"} {
                set from_ports [expr {[llength $objects] && [llength [lmap object $objects {
                    if {[sta::is_object $object] && [sta::object_type $object] eq "Port"} continue
                    set object
                }]] == 0}]
            }
            lappend options $argument $objects
        } elseif {$argument ne "-ignore_clock_latency" && ![string is double -strict $argument]} {
            return {}
        }
    }
    set groups [dict create]
    if {!$from_ports} {
        return $groups
    }
    foreach end [find_timing_paths {*}$options -path_delay max -scene $corner -group_path_count 100000 \
            -endpoint_path_count 1] {
        set pin [$end pin]
        if {[$pin is_top_level_port]} {
            set port [get_full_name $pin]
            if {[dict exists $output_shifts $port]} {
                set shift [dict get $output_shifts $port]
                set latest [expr {[dict exists $groups ports] ? [lindex [dict get $groups ports] 0] : $shift}]
                set names [expr {[dict exists $groups ports] ? [lindex [dict get $groups ports] 1] : {}}]
                dict set groups ports [list [expr {max($latest, $shift)}] [linsert $names end $port]]
            }
            continue
        }
        if {[$end target_clk] eq "NULL"} {
            continue
        }
        set clock [get_name [$end target_clk]]
        foreach clock_pin [get_pins -of_objects [$pin instance]] {
            if {[get_property $clock_pin direction] ne "input" || ![sta::is_clock $clock_pin]} {
                continue
            }
            with_output_to_variable arrival_text { report_arrival -scene $corner -digits 6 $clock_pin }
            if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):" $arrival_text -> early]
                    && (![dict exists $groups $clock] || $early > [lindex [dict get $groups $clock] 0])} {
                dict set groups $clock [list $early [get_full_name $clock_pin]]
            }
        }
    }
    return $groups
}

# Write the constraints of this mode for the block's views, one file a corner
# A view has no register pins, so each port delay counts from the clock edge at the block's clock port, moved
# by a reference register's arrival at that corner as sign-off's timer takes it. That timer reads the reference
# pin on the side of the delay, the late arrival for -max and the early one for -min, inputs and outputs alike,
# and gives no reconvergence credit against it. Moved by the early arrival for -max, an output reads 50 to 60 ps
# late on the views at SS. The register is the one nearest the mean at that corner alone, as sign-off chooses it
# in its session of one corner, since registers with the same midpoint differ in their spread.
# The macros' own derates are left out, since the views hold no macro: the views' checks hold every derate
# already, and their delay arcs take the cells' derates that stay.
set statement_pattern {^(set_(?:input|output)_delay) (-?[0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
foreach corner {SS FF} {
    set references [dict create]
    set output_shifts [dict create]
    set corner_lines {}
    set moved 0
    foreach line [split $text "\n"] {
        if {[string match "set_timing_derate *get_lib_cells*" $line]} {
            continue
        }
        if {[string match "*-reference_pin*" $line]} {
            if {![regexp $statement_pattern $line -> command delay middle pin rest]} {
                error "cannot read the reference pin of: $line"
            }
            if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $middle -> clock]} {
                error "a reference pin delay without its clock: $line"
            }
            if {![dict exists $references $clock]} {
                dict set references $clock [corner_reference $clock $corner]
            }
            lassign [dict get $references $clock] reference early late
            set side [expr {[string match "* -max *" " $middle "] ? "max" : [string match "* -min *" " $middle "] ? "min" : ""}]
            if {$side eq ""} {
                error "a reference pin delay without -min or -max: $line"
            }
            set shift [expr {$side eq "max" ? $late : $early}]
            if {$command eq "set_output_delay"} {
                if {$side eq "max" && [regexp {^\[get_ports \{([^\} ]+)\}\]$} $rest -> port]} {
                    dict set output_shifts $port $shift
                }
                set shift [expr {-$shift}]
            }
            set line "$command [format %.6f [expr {$delay + $shift}]] $middle $rest"
            incr moved
        }
        lappend corner_lines $line
    }
    set corner_header {}
    foreach line $header {
        if {[string match "*-reference_pin*" $line]} {
            lappend corner_header "# For the block's views at $corner: port delays count from the clock edge at the block's clock port."
            dict for {clock reference} $references {
                lappend corner_header [format "# Those of %s are moved by the arrival at %s, the register nearest the mean at %s,\
                    %.1f ps early for -min and %.1f ps late for -max." $clock [lindex $reference 0] $corner {*}[lrange $reference 1 2]]
            }
            lappend corner_header "# The views' checks hold the block's derates, and their delay arcs none, so the cells' derates stay."
        } else {
            lappend corner_header $line
        }
    }

    # Bound the paths of each capturing clock apart, less that clock's arrival, where a bound from ports has no latency
    # A view's check holds the early clock arrival at its register, and an output's delay was moved by the reference's
    # late arrival, and the exception can take neither out. Each group's bound is lowered by the latest of them,
    # so no such path reads more slack than in sign-off. The bound as written stays for the other paths.
    set corner_exception_lines [lrange $exception_lines 0 2]
    foreach exception $exceptions {
        lassign $exception reason written command arguments
        foreach line [split $reason "\n"] {
            lappend corner_exception_lines "# $line"
        }
        if {$command ne "set_max_delay" || "-ignore_clock_latency" ni $arguments} {
            lappend corner_exception_lines $written
            continue
        }
        set groups [bound_groups $arguments $corner $output_shifts]
        set own_end [expr {"-to" in $arguments}]
        if {$own_end && [dict size $groups] > 1} {
            error "a bound without clock latency ends at several clocks or at ports and registers at $corner: $written"
        }
        if {!$own_end || ![dict size $groups]} {
            lappend corner_exception_lines $written
        }
        dict for {group latest} $groups {
            lassign $latest latency where
            set words [list $command]
            foreach argument $arguments {
                lappend words [expr {[string is double -strict $argument] ?
                    [format %.6f [expr {$argument - $latency}]] : [sdc_words $argument]}]
            }
            if {$group eq "ports"} {
                lappend corner_exception_lines [format "# For the views at %s, the paths to outputs, less the arrival of %.1f ps\
                    that their delays were moved by." $corner $latency]
                set end [expr {$own_end ? "" : " -to \[get_ports {[join $where { }]}\]"}]
            } else {
                lappend corner_exception_lines [format "# For the views at %s, the paths captured by %s, less its early arrival\
                    of %.1f ps at %s." $corner $group $latency $where]
                set end [expr {$own_end ? "" : " -to \[get_clocks {$group}\]"}]
            }
            lappend corner_exception_lines "[join $words { }]$end"
        }
    }

    set corner_file [file rootname $sdc_file]_$corner.sdc
    set channel [open $corner_file w]
    puts $channel [join $corner_header "\n"]
    puts $channel [join $corner_lines "\n"]
    puts $channel [join $corner_exception_lines "\n"]
    close $channel
    puts "Hand-off constraints: $corner_file, $moved port delays counted from the clock port"
}
