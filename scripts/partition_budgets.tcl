# Partition port budgets from measured clock arrivals

source flow/top/corners.tcl
set reports [string trimright $results /]/reports
if {[info exists ::env(BUDGET_REPORTS)]} {
    set reports $::env(BUDGET_REPORTS)
}

# Write beside the reports unless told where, so that the committed budgets of the allocation stay as they are
set budget_file $reports/xfr_partition_budgets.sdc
if {[info exists ::env(BUDGET_FILE)]} {
    set budget_file $::env(BUDGET_FILE)
}
set port_file $reports/xfr_partition.ports.toml
if {[info exists ::env(PORT_FILE)]} {
    set port_file $::env(PORT_FILE)
}
set corners {SS FF}

# Measure in functional mode unless BUDGET_MODE names scan shift
# The shift pass measures only the least delays of the spine ports, and replaces the shift section at the end of
# a budgets file that the functional pass wrote, so it runs after that pass.
set budget_mode func
if {[info exists ::env(BUDGET_MODE)]} {
    set budget_mode $::env(BUDGET_MODE)
}
if {$budget_mode ni {func shift}} {
    error "BUDGET_MODE is $budget_mode, not func or shift"
}
set reference_file $reports/partition_reference.txt
if {$budget_mode eq "shift"} {
    set reference_file $reports/partition_reference_shift.txt
}

# Give whether a port is a spine port, which the top's registers drive in shift as in functional mode
# The microengine and scan ports keep the tester's budget in shift.
proc spine_port {name} {
    expr {$name ne "clk" && ![string match me_* $name] && ![string match scan_* $name]}
}

# Read the routed top and its extracted wires with the sign-off constraints of the mode
read_db $results/final.odb
set mode $budget_mode
set clock_tree_built 1
foreach corner $corners {
    read_spef -corner $corner $results/final.spef
}
read_sdc constraints/tanana_xfr.sdc

# Read the partition's reference terms, registers and paths from an input port straight to an output port
set terms [dict create]
set driver_delays [dict create]
set references [dict create]
set feedthroughs {}
set channel [open $reference_file]
foreach line [split [read $channel] "\n"] {
    switch -- [lindex $line 0] {
        port {
            lassign $line kind name direction corner side term driver_delay
            dict set terms $direction $name $corner $side $term
            if {$direction eq "input"} {
                if {$driver_delay eq ""} {
                    error "the partition reference of $name in $reference_file has no driver delay; run scripts/partition_reference.tcl again"
                }
                dict set driver_delays $name $corner $side $driver_delay
            }
        }
        reference {
            lassign $line kind corner pin early late mean
            dict set references $corner [list $pin $early $late $mean]
        }
        through {
            lappend feedthroughs [lrange $line 1 2]
        }
    }
}
close $channel
foreach corner $corners {
    if {![dict exists $references $corner]} {
        error "the partition reference of $corner is missing from $reference_file"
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
# An input's term leaves out the partition's own model of its driver, which the top's driver replaces.
proc partition_term {direction name corner side} {
    global terms driver_delays
    if {[dict exists $terms $direction $name $corner $side]} {
        set term [dict get $terms $direction $name $corner $side]
        if {$direction eq "input"} {
            set term [expr {$term - [dict get $driver_delays $name $corner $side]}]
        }
        return $term
    }
    set known {}
    dict for {other by_corner} [dict get $terms $direction] {
        if {[dict exists $by_corner $corner $side]} {
            set term [dict get $by_corner $corner $side]
            if {$direction eq "input"} {
                set term [expr {$term - [dict get $driver_delays $other $corner $side]}]
            }
            lappend known $term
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

# Give the capacitance that a net of the top puts on a partition pin's driver beyond the partition's own pin, the
# larger of rise and fall, in fF
proc outside_load {pin_name corner} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    with_output_to_variable text { report_net -scene $corner -digits 3 [get_full_name $net] }
    if {![regexp -line {^ Total capacitance: ([0-9.]+)(?:-([0-9.]+))?$} $text -> low high]} {
        error "no capacitance of the net at $pin_name at $corner"
    }
    set total [expr {$high eq "" ? $low : $high}]
    set own 0.0
    set escaped [regsub -all {[][]} $pin_name {\\&}]
    if {[regexp -line "^ $escaped input \\(\[^)\]*\\) (\[0-9.\]+)(?:-(\[0-9.\]+))?" $text -> low high]} {
        set own [expr {$high eq "" ? $low : $high}]
    }
    expr {$total - $own}
}

# Give the top's driver of a partition input pin as {instance/pin cell pin}, and the time that its path spends in
# that driver, from its input to its output
proc top_driver {pin_name points} {
    set net [[[ord::get_db_block] findInst [lindex [split $pin_name /] 0]] findITerm [lindex [split $pin_name /] 1]]
    set net [$net getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set output "[$inst getName]/[[$iterm getMTerm] getName]"
            set index [lsearch -exact $points $output]
            if {$index < 2 || $index % 2} {
                error "the path to $pin_name does not pass its driver $output"
            }
            set delay [expr {[lindex $points [expr {$index + 1}]] - [lindex $points [expr {$index - 1}]]}]
            return [list $output [[$inst getMaster] getName] [[$iterm getMTerm] getName] $delay]
        }
    }
    error "the top drives $pin_name from no cell"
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

# Take the worse of a budget and the one kept, and the same for a microengine port's floor
proc keep_worst {name side record floor} {
    global budgets floors
    set worse [expr {$side eq "max" ? ">" : "<"}]
    set budget [lindex $record 0]
    if {![dict exists $budgets $name $side] || [expr "$budget $worse [lindex [dict get $budgets $name $side] 0]"]} {
        dict set budgets $name $side $record
    }
    if {[string match me_* $name]} {
        if {![dict exists $floors $name $side] || [expr "$floor $worse [dict get $floors $name $side]"]} {
            dict set floors $name $side $floor
        }
    }
}

# Measure what the top's paths leave at every partition pin
# Each budget is the time of the top's event at the pin, in the partition's frame (the top's arrival at its
# clock pin on that path taken off), less the partition's term. A microengine port never gets less than the
# top's port budget with the port buffer and wire, because the specification locks that budget.
set budgets [dict create]
set floors [dict create]
set unmeasured [dict create]
set loads [dict create]
set arrivals [dict create]
foreach instance $instances {
    set clock_pin [get_pins $instance/clk]
    foreach iterm [[$block findInst $instance] getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set name [$mterm getName]
        if {$budget_mode eq "shift" && ![spine_port $name]} {
            continue
        }
        set pin_name "$instance/$name"
        set pin [get_pins $pin_name]
        set direction [expr {[$mterm getIoType] eq "INPUT" ? "input" : "output"}]
        dict set budgets $name direction $direction
        foreach corner $corners {
            dict set loads $name $instance $corner [outside_load $pin_name $corner]
            foreach side [expr {$budget_mode eq "shift" ? "min" : "max min"}] {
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
                    set driver [top_driver $pin_name [dict get $path source_path]]
                    dict set arrivals $name $instance $corner $side [list $event $term $top_register $partition_clock \
                        [expr {[dict get $path data_arrival_time] - [lindex $top_register 1]}] $driver [dict get $path slack]]
                    continue
                }
                set partition_clock [lindex [dict get $path source_clock_path] end]
                set top_register [lrange [dict get $path target_clock_path] end-1 end]
                set at_pin [dict get [dict get $path source_path] [get_full_name $pin]]
                set required [expr {$side eq "max" ? $at_pin + [dict get $path slack] : $at_pin - [dict get $path slack]}]
                set budget [expr {$term - ($required - $partition_clock)}]
                set floor [expr {[dict get $path data_arrival_time] - $at_pin + [dict get $path margin]}]
                keep_worst $name $side [list $budget $instance $corner $top_register $partition_clock ""] $floor
            }
        }
    }
}

# Give each input the top's driver and outside load of the partition where its setup slack at SS is least
# That slack counts the slew at the pin through the partition's view, so the model pin is the one whose arrival
# and slew bind together. In shift, whose setup side is the tester's, the hold slack at FF chooses instead. The
# partition's constraints repeat that driver and load, so an input's budget is the top's arrival at the pin less
# the delay of the partition's model of that driver at the same corner and side.
# The partition's own timing then adds the model back, and sees each pin's arrival as the top does. The model's
# delay is taken off rather than the top driver's own, because the model starts from a sharp edge: the top's
# drivers, behind their own wires, took 25 ps more at the median at SS on the release 1.0 top.
set models [dict create]
lassign [expr {$budget_mode eq "shift" ? "FF min" : "SS max"}] model_corner model_side
dict for {name by_instance} $arrivals {
    set model ""
    set least ""
    dict for {instance by_corner} $by_instance {
        if {[dict exists $by_corner $model_corner $model_side]
                && ($least eq "" || [lindex [dict get $by_corner $model_corner $model_side] 6] < $least)} {
            set least [lindex [dict get $by_corner $model_corner $model_side] 6]
            set model $instance
        }
    }
    if {$model eq ""} {
        error "no $model_side path of the top reaches $name at $model_corner"
    }
    dict set models $name $model
    dict for {instance by_corner} $by_instance {
        dict for {corner by_side} $by_corner {
            dict for {side record} $by_side {
                lassign $record event term top_register partition_clock at_pin driver slack
                if {[dict exists $driver_delays $name $corner $side]} {
                    set driver_delay [dict get $driver_delays $name $corner $side]
                } else {
                    set driver_delay [lindex $driver 3]
                }
                set budget [expr {$event - $driver_delay - $term}]
                keep_worst $name $side [list $budget $instance $corner $top_register $partition_clock ""] \
                    [expr {$at_pin - $driver_delay}]
            }
        }
    }
}

# Give the top's driving cell of a partition pin as {cell pin stood_in}
# A drive-8 buffer of the same threshold stands in for a stronger driver, which sign-off does not take as a port model.
proc model_driver {model name} {
    set iterm [[[ord::get_db_block] findInst $model] findITerm $name]
    set cell ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set cell [list [[[$other getInst] getMaster] getName] [[$other getMTerm] getName]]
        }
    }
    if {$cell eq ""} {
        error "the top drives $model/$name from no cell"
    }
    if {[regexp {^(BUF|INV)x(\d+)f?(_ASAP7_75t_\w+)$} [lindex $cell 0] -> kind strength flavour] && $strength > 8} {
        if {$kind eq "INV" && ![llength [get_lib_cells -quiet */INVx8$flavour]]} {
            error "no drive-8 inverter stands in for the top's [lindex $cell 0] at $model/$name"
        }
        return [list ${kind}x8$flavour [lindex $cell 1] 1]
    }
    return [list {*}$cell 0]
}

# Round a budget outwards to 0.1 ps
proc rounded {value side} {
    expr {$side eq "max" ? ceil($value * 10) / 10.0 : floor($value * 10) / 10.0}
}

# Write the least delays of scan shift into the budgets file and sign-off's entries
# In shift the spine ports are driven by the same top registers as in functional mode, so their hold side takes
# the top's least time and the driver of the partition where the hold slack at FF is least. Their largest delays
# stay at the tester's budget, and their setup side keeps the functional driver. The functional sections of
# both files are kept as they are, and a shift section written before is replaced.
if {$budget_mode eq "shift"} {
    set tester_budget_ns 4.0
    set section_start "# Scan shift least delays of the spine ports, generated by scripts/partition_budgets.tcl in shift mode"
    set entries_start "# Scan shift entries of the spine ports, generated by scripts/partition_budgets.tcl in shift mode"

    # Keep what comes before an earlier shift section of a file
    proc kept_part {path start} {
        if {![file readable $path]} {
            error "$path is missing; the functional pass writes it first"
        }
        set channel [open $path]
        set text [read $channel]
        close $channel
        set end [string first "\n$start\n" "\n$text"]
        if {$end >= 0} {
            set text [string range $text 0 [expr {$end - 1}]]
        }
        return [string trimright $text]
    }
    set kept_budgets [kept_part $budget_file $section_start]
    if {[string first "\} elseif \{\$::budget_section eq \"delays\"\} \{" $kept_budgets] < 0} {
        error "$budget_file has no delays section of its own, so its functional budgets would also apply in shift"
    }
    set kept_entries [kept_part $port_file $entries_start]

    # Choose the hold-side driver of each input and round each least delay
    set drivers [dict create]
    set figures [dict create]
    set stronger 0
    foreach name [lsort -dictionary [dict keys $budgets]] {
        if {![dict exists $budgets $name min]} {
            continue
        }
        dict set figures $name [rounded [lindex [dict get $budgets $name min] 0] min]
        if {[dict get $budgets $name direction] eq "input"} {
            set model [dict get $models $name]
            lassign [model_driver $model $name] cell cell_pin stood_in
            set load [tcl::mathfunc::max {*}[dict values [dict get $loads $name $model]]]
            dict set drivers $name [list $cell $cell_pin [format %.2f [expr {ceil($load * 100) / 100.0}]]]
            incr stronger $stood_in
        }
    }
    set left {}
    set unconnected {}
    foreach mterm [[[$block findInst [lindex $instances 0]] getMaster] getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] eq "SIGNAL" && [spine_port $name] && ![dict exists $figures $name]} {
            lappend left [regsub {\[\d+\]$} $name {[*]}]
            if {![dict exists $budgets $name]} {
                lappend unconnected $name
            }
        }
    }
    set left [lsort -unique $left]

    # Write the budgets' shift section
    set lines [list $kept_budgets "" $section_start]
    lappend lines "# Measured on [string trimright $results /]/final.odb with its extracted wires in shift, and the partition's reference terms in"
    lappend lines "# $reference_file. Each least delay counts from the mean clock arrival at the partition's registers"
    lappend lines "# and is the least of the four partitions at SS and FF. An input's least delay ends at the input of its"
    lappend lines "# hold-side driver below. The partition's constraints read the drivers and loads after the functional"
    lappend lines "# ones, and the least delays in shift after the tester's budget."
    lappend lines "if {\$::budget_section eq \"shift_boundary\"} {"
    lappend lines "    # Hold-side drivers of the spine inputs, from the partition where the hold slack at FF is least"
    lappend lines "    if {!\[info exists ::port_drivers\] || \$::port_drivers} {"
    dict for {name cell} $drivers {
        lappend lines [format "        set_driving_cell -min -lib_cell %s -pin %s \[get_ports {%s}\]" {*}[lrange $cell 0 1] $name]
    }
    lappend lines "    }" "" "    # Hold-side outside load of the same partition, which the driver sees beside the partition's own"
    dict for {name cell} $drivers {
        lappend lines [format "    set_load -min %s \[get_ports {%s}\]" [lindex $cell 2] $name]
    }
    lappend lines "} elseif {\$::budget_section eq \"shift\"} {"
    foreach {kind command} {input set_input_delay output set_output_delay} {
        set block_lines {}
        dict for {name least} $figures {
            if {[dict get $budgets $name direction] eq $kind} {
                lappend block_lines [format "    %s {*}\$outside -min %.1f \[get_ports {%s}\]" $command $least $name]
            }
        }
        if {[llength $block_lines]} {
            lappend lines "" "    # Spine ${kind}s" {*}$block_lines
        }
    }
    lappend lines "}"
    if {[llength $left]} {
        lappend lines "" "# No path of the top in shift reaches these spine ports, so their least delay stays 0:" \
            "# [join $left {, }]"
    }
    set output [open $budget_file.new w]
    puts $output [join $lines "\n"]
    close $output

    # Write sign-off's shift entries of the same figures, in ns
    set lines [list $kept_entries "" $entries_start]
    lappend lines "# Each entry is one spine port: its least delay in shift, with the tester's budget as its largest."
    dict for {name least} $figures {
        lappend lines "" "\[\[timing.port\]\]" "name = \[\"$name\"\]" "modes = \[\"shift\"\]"
        lappend lines [format "%s_ns = \[%.4f, %.4f\]" [dict get $budgets $name direction] [expr {$least / 1000.0}] \
            $tester_budget_ns]
    }
    set output [open $port_file.new w]
    puts $output [join $lines "\n"]
    close $output
    file rename -force $budget_file.new $budget_file
    file rename -force $port_file.new $port_file
    puts "Budgets: shift least delays of [dict size $figures] spine ports written to $budget_file and $port_file"
    puts "Budgets: $stronger shift inputs driven by a drive-8 buffer in place of the top's stronger one"
    puts "Budgets: spine ports without a path of the top in shift: [expr {[llength $left] ? [join $left {, }] : {none}}]"

    # Report each port with the path that sets it, and its functional and hold-side drivers
    set report [open $reports/partition_budgets_shift.txt w]
    puts $report "Partition least delays in scan shift from the top's clock tree, ps"
    puts $report ""
    puts $report [format "%-24s %-6s %8s %-6s %-22s %-22s %s" port dir min from "hold driver" "functional driver" \
        "top register of the least path"]
    dict for {name least} $figures {
        lassign [dict get $budgets $name min] budget instance corner top_register
        set functional "-"
        set hold "-"
        if {[dict exists $drivers $name]} {
            set hold [lindex [dict get $drivers $name] 0]
            set escaped [regsub -all {[][]} $name {\\&}]
            regexp -line "set_driving_cell -lib_cell (\\S+) -pin \\S+ \\\[get_ports \\{$escaped\\}\\\]" $kept_budgets -> functional
        }
        puts $report [format "%-24s %-6s %8.1f %-6s %-22s %-22s %s" $name [dict get $budgets $name direction] $least \
            "[string range $instance end end] $corner" $hold $functional \
            [expr {[llength $top_register] ? [format "%s at %.1f" {*}$top_register] : "-"}]]
    }
    if {[llength $left]} {
        puts $report ""
        puts $report "Without a path of the top in shift: [join $left {, }]"
        puts $report "Not connected at the top: [expr {[llength $unconnected] ? [join $unconnected {, }] : {none}}]"
    }
    close $report
    puts "Budgets: report in $reports/partition_budgets_shift.txt"
    exit
}

# Hold microengine budgets to the top's port budgets
set floored 0
dict for {name floor_sides} $floors {
    dict for {side floor} $floor_sides {
        set budget [lindex [dict get $budgets $name $side] 0]
        if {($side eq "max" && $floor > $budget) || ($side eq "min" && $floor < $budget)} {
            dict set budgets $name $side [lreplace [dict get $budgets $name $side] 0 0 $floor]
            dict set budgets $name $side [lreplace [dict get $budgets $name $side] 5 5 floor]
            incr floored
        }
    }
}
puts "Budgets: $floored microengine figures held at the top's port budget with its buffer and wire"

# Choose each port's driver and load
# An input takes the driver and outside load of its model partition at both corners and sides, and a pin that
# no path of the top reaches takes those of the partition with the most load there. A drive-8 buffer, being
# slower, keeps setup on the safe side where it stands in for a stronger driver. An output takes the
# largest outside load of the four partitions at either corner for setup and the smallest for hold.
set boundary [dict create]
set stronger 0
foreach name [dict keys $loads] {
    set by_instance [dict get $loads $name]
    if {[dict get $budgets $name direction] eq "output"} {
        set all_loads {}
        dict for {instance by_corner} $by_instance {
            lappend all_loads {*}[dict values $by_corner]
        }
        dict set boundary $name max [list "" "" [tcl::mathfunc::max {*}$all_loads]]
        dict set boundary $name min [list "" "" [tcl::mathfunc::min {*}$all_loads]]
        continue
    }
    if {[dict exists $models $name]} {
        set model [dict get $models $name]
    } else {
        set model ""
        set most -1.0
        dict for {instance by_corner} $by_instance {
            if {[dict get $by_corner SS] > $most} {
                set most [dict get $by_corner SS]
                set model $instance
            }
        }
    }
    lassign [model_driver $model $name] cell_name cell_pin stood_in
    set cell [list $cell_name $cell_pin]
    incr stronger $stood_in
    set load [tcl::mathfunc::max {*}[dict values [dict get $by_instance $model]]]
    dict set boundary $name max [list {*}$cell $load]
    dict set boundary $name min [list {*}$cell $load]
}

puts "Budgets: $stronger inputs driven by a drive-8 buffer in place of the top's stronger one"

# Measure each path from an input pin straight to an output pin as the one path it is
# Its allowance is the time from the event at the input of the model's driver to the top's requirement at the
# output pin, with the model's delay taken off the arrival at the input pin as for the input's budget. In the
# partition's frame the input delay starts at the late arrival of the reference register, which the bound adds
# back, and the output delay is taken off the bound.
set straight [dict create]
foreach pair $feedthroughs {
    lassign $pair input output
    foreach instance $instances {
        foreach corner $corners {
            set path [worst_path -through [get_pins $instance/$input] -through [get_pins $instance/$output] \
                -path_delay max -scenes $corner]
            if {$path eq ""} {
                error "the top has no path from $instance/$input to $instance/$output at $corner"
            }
            set points [dict get $path source_path]
            set driver_delay [dict get $driver_delays $input $corner max]
            set at_input [dict get $points $instance/$input]
            set at_output [dict get $points $instance/$output]
            set required [expr {$at_output + [dict get $path slack]}]
            set allowance [expr {$required - ($at_input - $driver_delay)}]
            set reference_late [lindex [dict get $references $corner] 2]
            set figure [expr {$allowance + $reference_late}]
            set record [list $figure $instance $corner $allowance [expr {$at_output - $at_input}] [dict get $path slack]]
            if {![dict exists $straight $output] || $figure < [lindex [dict get $straight $output] 0]} {
                dict set straight $output [list {*}$record $input]
            }
        }
    }
}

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

# Write the drivers and loads, then one budget a port
# Writing a new file and renaming it keeps the old file whole if this session stops.
set lines [list "# Partition port budgets measured on the routed top, generated by scripts/partition_budgets.tcl" \
    "# make budget-check writes them into its own folder, with their sign-off entries in $port_file." ""]
lappend lines "# Measured on [string trimright $results /]/final.odb with its extracted wires, and the partition's reference terms in"
lappend lines "# $reports/partition_reference.txt. Each delay counts from the mean clock arrival at the"
lappend lines "# partition's registers and is the worst of the four partitions at SS and FF. An input's delay"
lappend lines "# ends at the input of its driver below, whose delay the partition's timing adds. The partition's"
lappend lines "# constraints read the drivers and loads before the budgets' reference register is chosen, and then"
lappend lines "# the budgets of their mode. The shift pass of this script adds the least delays of scan shift at the end."
lappend lines "" "if {\$::budget_section eq \"boundary\"} {"
lappend lines "    # Drivers of the top at each input pin, with the top's load beyond the pin"
lappend lines "    if {!\[info exists ::port_drivers\] || \$::port_drivers} {"
set driver_lines {}
set input_load_lines {}
set output_load_lines {}
foreach name [lsort -dictionary [dict keys $boundary]] {
    foreach side {max min} {
        lassign [dict get $boundary $name $side] cell cell_pin load
        set load [format %.2f [expr {$side eq "max" ? ceil($load * 100) / 100.0 : floor($load * 100) / 100.0}]]
        if {[dict get $budgets $name direction] eq "input"} {
            if {$side eq "max"} {
                lappend driver_lines [format "        set_driving_cell -lib_cell %s -pin %s \[get_ports {%s}\]" $cell $cell_pin $name]
                lappend input_load_lines [format "    set_load %s \[get_ports {%s}\]" $load $name]
            }
        } else {
            lappend output_load_lines [format "    set_load -%s %s \[get_ports {%s}\]" $side $load $name]
        }
        dict set boundary $name $side [list $cell $cell_pin $load]
    }
}
lappend lines {*}$driver_lines "    }" "" "    # Outside load of each input, which the driver sees beside the partition's own" {*}$input_load_lines
lappend lines "" "    # Load of the top at each output pin" {*}$output_load_lines "} elseif {\$::budget_section eq \"delays\"} {"
set written [dict create]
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
        set most [rounded [lindex [dict get $sides max] 0] max]
        set least [rounded [lindex [dict get $sides min] 0] min]
        dict set written $name [list $most $least]
        lappend block_lines [format "    %s {*}\$outside -max %.1f \[get_ports {%s}\]" $command $most $name]
        lappend block_lines [format "    %s {*}\$outside -min %.1f \[get_ports {%s}\]" $command $least $name]
    }
    if {[llength $block_lines]} {
        lappend lines "" "    # $kind" {*}$block_lines
    }
}

# Take a least delay above 0 as 0 in layout
# The layout repairs hold in one session for both modes, and scan shift keeps 0 at the microengine and scan ports.
set layout_lines {}
foreach {command kind} {set_input_delay inputs set_output_delay outputs} {
    set above [lsort -dictionary [dict keys [dict filter $written script {name figures} {
        expr {[lindex $figures 1] > 0 && [string match *$kind [port_kind $name [dict get $budgets $name direction]]]}
    }]]]
    for {set index 0} {$index < [llength $above]} {incr index 6} {
        lappend layout_lines [format "        %s {*}\$outside -min 0 \[get_ports {%s}\]" $command [join [lrange $above $index [expr {$index + 5}]]]]
    }
}
if {[llength $layout_lines]} {
    lappend lines "" "    # Layout repairs hold for scan shift too, whose least delay is 0 at the microengine and scan ports" \
        "    if {\[info exists ::scan_enable_free\] && \$::scan_enable_free} {" {*}$layout_lines "    }"
}

# Bound each straight path by its own allowance, from the input delay and output delay just written
set straight_lines {}
foreach output [lsort -dictionary [dict keys $straight]] {
    lassign [dict get $straight $output] figure instance corner allowance through slack input
    set bound [rounded [expr {$figure + [lindex [dict get $written $input] 0] + [lindex [dict get $written $output] 0]}] min]
    dict set straight $output [list $figure $instance $corner $allowance $through $slack $input $bound]
    lappend straight_lines "    set_max_delay -ignore_clock_latency -from \[get_ports {$input}\] -to \[get_ports {$output}\] [format %.1f $bound]"
}
if {[llength $straight_lines]} {
    lappend lines "" \
        "    # Straight paths from an input to an output, each bounded as the one path of the top that it is" \
        "    # Such a path never uses this partition's clock. Timed by the clock, it would take its input delay from the" \
        "    # early arrival of the top's clock at this partition's clock pin and its output delay from the late one," \
        "    # a spread that the top's path does not have. The bound is the top's time from the input of its driver to" \
        "    # its requirement at the output pin, at the corner and partition where it is least, plus this file's input" \
        "    # and output delays and the late arrival of the reference register, which the input delay starts from." \
        "    # The top times the same path through this partition's view against the clock, and so does flat timing." \
        {*}$straight_lines
}
lappend lines "}"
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

# Write the sign-off entries of the same figures, in ns
set lines [list "# Port entries of xfr_partition's sign-off, generated by scripts/partition_budgets.tcl" \
    "# make budget-check writes them together with $budget_file, whose figures they repeat." \
    "# Each entry is one port: its measured budget in functional mode, and the top's driver or load there."]
foreach name [lsort -dictionary [dict keys $boundary]] {
    set direction [dict get $budgets $name direction]
    lassign [dict get $boundary $name max] cell cell_pin load_max
    lassign [dict get $boundary $name min] cell_min cell_pin_min load_min
    lappend lines "" "\[\[timing.port\]\]" "name = \[\"$name\"\]"
    if {$direction eq "input"} {
        lappend lines "driver = \"$cell\""
    } else {
        lappend lines "load_ff = [format %.2f $load_min]"
    }
    if {[dict exists $written $name]} {
        lassign [dict get $written $name] most least
        lappend lines "" "\[\[timing.port\]\]" "name = \[\"$name\"\]" "modes = \[\"func\"\]"
        lappend lines [format "%s_ns = \[%.4f, %.4f\]" $direction [expr {$least / 1000.0}] [expr {$most / 1000.0}]]
    }
}
set output [open $port_file.new w]
puts $output [join $lines "\n"]
close $output
file rename -force $port_file.new $port_file
puts "Budgets: sign-off entries of [dict size $boundary] ports written to $port_file"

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
puts $report ""
puts $report "Straight paths, each as one path of the top (allowance from the top driver's input to the requirement at the output pin)"
puts $report [format "%-18s %-18s %-14s %10s %10s %10s %10s" input output where allowance "top path" "top slack" bound]
foreach output [lsort -dictionary [dict keys $straight]] {
    lassign [dict get $straight $output] figure instance corner allowance through slack input bound
    puts $report [format "%-18s %-18s %-14s %10.1f %10.1f %10.1f %10.1f" $input $output "[string range $instance end end] $corner" \
        $allowance $through $slack $bound]
}
puts $report ""
puts $report "Drivers and loads at the pins, setup side (driver, fF beyond the pin)"
foreach name [lsort -dictionary [dict keys $boundary]] {
    lassign [dict get $boundary $name max] cell cell_pin load
    lassign [dict get $boundary $name min] cell_min cell_pin_min load_min
    puts $report [format "%-28s %-22s %6.2f  hold: %-22s %6.2f" $name [expr {$cell eq "" ? "-" : $cell}] $load \
        [expr {$cell_min eq "" ? "-" : $cell_min}] $load_min]
}
if {[llength $left]} {
    puts $report ""
    puts $report "Without a path of the top: [join $left {, }]"
}
close $report
puts "Budgets: report in $reports/partition_budgets.txt"
