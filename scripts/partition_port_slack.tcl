# Worst slack at each partition port

source flow/partition/corners.tcl
set partition_results build/partition
if {[info exists ::env(PARTITION_RESULTS)]} {
    set partition_results $::env(PARTITION_RESULTS)
}
set slack_file $::env(PORT_SLACK)
set corners {SS FF}

# Read the routed partition, its extracted wires and its functional constraints
read_db $partition_results/final.odb
foreach corner $corners {
    read_spef -corner $corner $partition_results/final.spef
}
set mode func
set clock_tree_built 1
read_sdc constraints/xfr_partition.sdc
puts "Port slack: $partition_results/final.odb against $::budget_file"

# Give the least slack of paths whose endpoint is not a port, or nothing
proc least_slack {paths} {
    set least ""
    foreach path $paths {
        if {[get_property [get_property $path endpoint] is_port]} {
            continue
        }
        set slack [get_property $path slack]
        if {$least eq "" || $slack < $least} {
            set least $slack
        }
    }
    return $least
}

# List the straight paths from an input to an output, which have their own bound
set inputs [get_ports * -filter "direction == input && name != clk"]
set straight [dict create]
foreach port [get_ports * -filter "direction == output"] {
    foreach path [find_timing_paths -from $inputs -to $port -path_delay max -group_path_count 1000 \
            -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        dict lappend straight [get_full_name [get_property $path startpoint]] [get_full_name $port]
    }
}

# Measure each port's own paths at both corners, and each straight path apart
# An input's figure leaves its straight paths out, so it asks for one path more than it has of them.
set registers [all_registers -clock_pins]
set output [open $slack_file.new w]
set counts [dict create]
foreach corner $corners {
    foreach side {max min} {
        foreach port $inputs {
            set name [get_full_name $port]
            set count [expr {[dict exists $straight $name] ? [llength [dict get $straight $name]] + 1 : 1}]
            set slack [least_slack [find_timing_paths -from $port -path_delay $side -scenes $corner \
                -group_path_count $count -endpoint_path_count 1]]
            if {$slack ne ""} {
                puts $output [format "port %s input %s %s %.2f" $name $corner $side $slack]
                dict incr counts "$corner $side input"
            }
        }
        foreach port [get_ports * -filter "direction == output"] {
            set paths [find_timing_paths -from $registers -to $port -path_delay $side -scenes $corner \
                -group_path_count 1 -endpoint_path_count 1]
            if {[llength $paths]} {
                puts $output [format "port %s output %s %s %.2f" [get_full_name $port] $corner $side \
                    [get_property [lindex $paths 0] slack]]
                dict incr counts "$corner $side output"
            }
        }
    }
    dict for {input outputs} $straight {
        foreach name $outputs {
            set path [lindex [find_timing_paths -from [get_ports $input] -to [get_ports $name] -path_delay max \
                -scenes $corner] 0]
            puts $output [format "through %s %s %s max %.2f" $input $name $corner [get_property $path slack]]
            dict incr counts "$corner straight"
        }
    }
}
close $output
file rename -force $slack_file.new $slack_file
dict for {key count} $counts {
    puts "Port slack: $key $count"
}
