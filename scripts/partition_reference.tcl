# Partition reference arrivals for the port budgets

source flow/partition/corners.tcl
set results $::env(RESULTS)
set reports $results/reports
if {[info exists ::env(BUDGET_REPORTS)]} {
    set reports $::env(BUDGET_REPORTS)
}
set partition_results build/partition
if {[info exists ::env(PARTITION_RESULTS)]} {
    set partition_results $::env(PARTITION_RESULTS)
}
set corners {SS FF}

# Measure in functional mode unless BUDGET_MODE names scan shift
set mode func
if {[info exists ::env(BUDGET_MODE)]} {
    set mode $::env(BUDGET_MODE)
}
if {$mode ni {func shift}} {
    error "BUDGET_MODE is $mode, not func or shift"
}
set reference_file $reports/partition_reference.txt
if {$mode eq "shift"} {
    set reference_file $reports/partition_reference_shift.txt
}

# Read the routed partition, its extracted wires and then its constraints, in sign-off's order
read_db $partition_results/final.odb
foreach corner $corners {
    read_spef -corner $corner $partition_results/final.spef
}
set clock_tree_built 1

# Take the drivers and loads of another budgets file where one is named, so that its own driver models are measured
if {[info exists ::env(REFERENCE_BUDGETS)]} {
    set budget_file $::env(REFERENCE_BUDGETS)
}
read_sdc constraints/xfr_partition.sdc
puts "Partition reference: [get_full_name [lindex [at_mean_arrival clk] end]] in $mode"

# Give every value of a labelled line of a path report, from its delay or its time column
proc report_values {text label column} {
    set values {}
    foreach {line delay time} [regexp -all -inline -line \
            "^\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+(?:\[v^\]\\s+)?$label" $text] {
        lappend values [expr {$column eq "delay" ? $delay : $time}]
    }
    return $values
}

# Give the arrival of the clock port, which sign-off may move by the port's driver
proc port_arrival {corner side} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_ports clk] }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no arrival at the clock port at $corner"
    }
    expr {$side eq "max" ? $late : $early}
}

# Measure where the partition's timing counts each port budget from
# Only paths timed against the clock count, because a straight path's own bound starts from no clock.
# An input budget starts at the reference register's clock, and the port's driver model adds its delay, which is
# recorded apart because the budgets take it off the top's arrival at the pin. An output
# budget ends at the reference register's clock less the uncertainty, plus the pessimism credit that the
# tree gives the launching register. Both are kept relative to the clock port, as the timing view is.
set output [open $reference_file.new w]
set registers [all_registers -clock_pins]
set counts [dict create]
foreach corner $corners {
    foreach side {max min} {
        set clock_port [port_arrival $corner $side]
        foreach port [get_ports * -filter "direction == input"] {
            set name [get_full_name $port]
            if {$name eq "clk"} {
                continue
            }
            with_output_to_variable text {
                report_checks -from $port -path_delay $side -scenes $corner -path_group clk -format full -digits 3
            }
            set launch [lindex [report_values $text {clock network delay \(propagated\)} time] 0]
            set external [lindex [report_values $text {input external delay} delay] 0]
            set external_time [lindex [report_values $text {input external delay} time] 0]
            set driven [lindex [regexp -inline -line "^\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+\[v^\]\\s+\\S+ \\(in\\)" $text] 2]
            if {$launch eq "" || $external eq "" || $driven eq ""} {
                dict incr counts "$corner $side unmeasured"
                continue
            }
            set term [expr {$driven - $external - $clock_port}]
            set driver_delay [expr {$driven - $external_time}]
            puts $output [format "port %s input %s %s %.3f %.3f" $name $corner $side $term $driver_delay]
            dict incr counts "$corner $side input"
        }
        set clock_port [port_arrival $corner [expr {$side eq "max" ? "min" : "max"}]]
        foreach port [get_ports * -filter "direction == output"] {
            set name [get_full_name $port]
            with_output_to_variable text {
                report_checks -from $registers -to $port -path_delay $side -scenes $corner -path_group clk -format full -digits 3
            }
            set external [lindex [report_values $text {output external delay} delay] 0]
            set required ""
            regexp -line {^\s+(-?[0-9.]+)\s+data required time} $text -> required
            if {$external eq "" || $required eq ""} {
                dict incr counts "$corner $side unmeasured"
                continue
            }
            set term [expr {$required - $external - $clock_port}]
            puts $output [format "port %s output %s %s %.3f" $name $corner $side $term]
            dict incr counts "$corner $side output"
        }
    }
}

# List the paths from an input port straight to an output port
# The top budgets each of them as one path, from its arrival at the input pin to its requirement at the output pin.
set inputs {}
foreach port [get_ports * -filter "direction == input"] {
    if {[get_full_name $port] ne "clk"} {
        lappend inputs $port
    }
}
foreach port [get_ports * -filter "direction == output"] {
    foreach path [find_timing_paths -from $inputs -to $port -path_delay max -group_path_count 1000 \
            -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        set start [get_full_name [get_property $path startpoint]]
        puts $output [format "through %s %s" $start [get_full_name $port]]
        dict incr counts "feed-through"
    }
}

# Record the reference register and the registers' mean arrival of each corner
set reference [lindex [at_mean_arrival clk] end]
foreach corner $corners {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $reference }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no arrival at the reference register at $corner"
    }
    puts $output [format "reference %s %s %.3f %.3f %.3f" $corner [get_full_name $reference] $early $late \
        [mean_clock_arrival clk $corner]]
}
close $output
file rename -force $reference_file.new $reference_file
dict for {key count} $counts {
    puts "Partition reference: $key $count ports"
}
