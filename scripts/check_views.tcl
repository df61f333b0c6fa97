# Hand-off view read-back

set design $::env(DESIGN)
set views $::env(VIEWS)
set constraints $::env(CONSTRAINTS)
set mode $::env(MODE)
set corner $::env(CORNER)
set results $::env(RESULTS)
set settings $::env(SETTINGS)
set signoff $::env(SIGNOFF)
set session "$design $mode $corner"
source flow/settings.tcl

# Count faults and go on, so that one run lists them all
set faults 0
proc fail {text} {
    global session faults
    puts "View check: FAIL: $session: $text"
    incr faults
}

# Shorten a list of names after a few
proc short_list {names} {
    if {[llength $names] <= 4} {
        return [join $names ", "]
    }
    return "[join [lrange $names 0 2] {, }] and [expr {[llength $names] - 3}] more"
}

# Clear the results of an earlier run, so that none is left standing if this one stops early
file mkdir $results
set report_file $results/${mode}_$corner.txt
set wrapper_file $results/${mode}_${corner}_wrapper.v
file delete -force $report_file $wrapper_file

# Check every input before reading any
set lef_file $views/$design.lef
set liberty_file $views/${design}_$corner.lib
set sdc_file $constraints/${design}_${mode}_$corner.sdc
set signoff_table $signoff/timing/$mode/$corner/sta.tsv
set signoff_record $signoff/report.json
foreach file [list $tech_lef $lef_file $liberty_file $sdc_file $settings $signoff_table $signoff_record] {
    if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
        fail "$file is missing, empty or unreadable"
    }
}
if {$faults} {
    exit 1
}
set view_slack_allowance 0.0
source $settings

# Read the kit and the block at this corner
source flow/libraries.tcl
read_lef $lef_file
read_liberty $liberty_file
set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} {
    fail "$liberty_file has no cell $design"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail "$lef_file has no macro $design"
}
if {$faults} {
    exit 1
}
set cell [lindex $cells 0]

# Read sign-off's port slacks of this mode and corner
# Its table holds the worst path of each endpoint in ns. An output's figure is that of its own endpoint, and an
# input's the least of the endpoints whose worst path starts at it, so an input beaten at all its endpoints has none.
set to_session [expr {1e-9 / [sta::unit_scale time]}]
set signoff_records {}
set signoff_ports [dict create]
set signoff_drivers [dict create]
set signoff_worst [dict create]
set channel [open $signoff_table]
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    set fields [split $line "\t"]
    set kind [lindex $fields 0]
    if {$kind eq "slack"} {
        lassign $fields kind side role at_port slack end start
        if {[llength $fields] != 7 || $side ni {max min} || $at_port ni {0 1} || ![string is double -strict $slack]} {
            fail "line $line_number of $signoff_table is not a slack record: $line"
            continue
        }
        lappend signoff_records [list $side $at_port [expr {$slack * $to_session}] $end $start]
    } elseif {$kind eq "port"} {
        if {[llength $fields] < 6 || [lindex $fields 2] ni {input output inout}} {
            fail "line $line_number of $signoff_table is not a port record: $line"
            continue
        }
        dict set signoff_ports [lindex $fields 1] [lindex $fields 2]
    } elseif {$kind eq "worst"} {
        if {[llength $fields] != 3 || [lindex $fields 1] ni {max min} || ![string is double -strict [lindex $fields 2]]} {
            fail "line $line_number of $signoff_table is not a worst slack record: $line"
            continue
        }
        dict set signoff_worst [lindex $fields 1] [expr {[lindex $fields 2] * $to_session}]
    } elseif {$kind eq "sdc" && [lindex $fields 1] eq "set_driving_cell"} {
        set options [lrange $fields 2 end-1]
        if {![regexp {^ports:(.+)$} [lindex $fields end] -> port] || "-lib_cell" ni $options} {
            fail "line $line_number of $signoff_table is not a driver of one port: $line"
            continue
        }
        foreach option {-input_transition_rise -input_transition_fall} {
            set at [lsearch -exact $options $option]
            if {$at >= 0} {
                lset options $at+1 [expr {[lindex $options $at+1] * $to_session}]
            }
        }
        dict set signoff_drivers $port $options
    }
}
close $channel

# Take each port's least slack on each side
# The table's worst slack of each side must be among its records, or the table was not read whole.
set signoff_slacks [dict create]
foreach record $signoff_records {
    lassign $record side at_port slack end start
    set ports [expr {$at_port ? [list $end] : {}}]
    if {[dict exists $signoff_ports $start]} {
        lappend ports $start
    }
    foreach port $ports {
        if {![dict exists $signoff_slacks $port $side] || $slack < [dict get $signoff_slacks $port $side]} {
            dict set signoff_slacks $port $side $slack
        }
    }
}
foreach side {max min} {
    set least [tcl::mathfunc::min {*}[lmap record $signoff_records {
        if {[lindex $record 0] ne $side} continue
        lindex $record 2
    }] Inf]
    if {![dict exists $signoff_worst $side]} {
        fail "$signoff_table gives no worst $side slack, so it is cut short or not sign-off's"
    } elseif {abs([dict get $signoff_worst $side] - $least) > 0.001} {
        fail "$signoff_table gives a worst $side slack of [format %.1f [dict get $signoff_worst $side]] ps,\
            but its least record is [format %.1f $least] ps, so it was not read whole"
    }
}
if {![dict size $signoff_ports]} {
    fail "$signoff_table lists no port"
}

# Hold sign-off to the layout, views and constraints that are on disk now
# Its record names each file that it read with its sha256, from the project's root.
set channel [open $signoff_record]
set record_text [read $channel]
close $channel
if {![regexp {"inputs"\s*:\s*\{([^\}]*)\}} $record_text -> inputs_text]} {
    fail "$signoff_record has no list of inputs"
} elseif {![string match "*\"setup/$mode/$corner\"*" $record_text]} {
    fail "$signoff_record has no setup slack of $mode at $corner, so its timing did not run there"
} else {
    foreach {match path hash} [regexp -all -inline {"([^"]+)"\s*:\s*"([0-9a-f]{64})"} $inputs_text] {
        if {[file extension $path] ni {.def .gds .lib .sdc}} {
            continue
        }
        if {![file isfile $path]} {
            fail "$path, which sign-off read, is missing"
        } elseif {[lindex [exec sha256sum $path] 0] ne $hash} {
            fail "$path has changed since sign-off read it, so $signoff is out of date"
        }
    }
}
if {$faults} {
    exit 1
}

# Collect the signal ports of both views
# A reader may give a bus as one port with its bits as members, or each bit as a port of its own.
set liberty_ports [dict create]
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
        continue
    }
    set bits [list $port]
    if {[$port is_bus]} {
        set bits {}
        set members [$port member_iterator]
        while {[$members has_next]} {
            lappend bits [$members next]
        }
        $members finish
    }
    foreach bit $bits {
        dict set liberty_ports [get_name $bit] [get_property $bit direction]
    }
}
$iterator finish
set lef_ports [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        dict set lef_ports [$mterm getName] [string tolower [$mterm getIoType]]
    }
}

# Compare ports and directions
dict for {name direction} $liberty_ports {
    if {![dict exists $lef_ports $name]} {
        fail "port $name is in [file tail $liberty_file] but not in [file tail $lef_file]"
    } elseif {[dict get $lef_ports $name] ne $direction} {
        fail "port $name is an $direction in [file tail $liberty_file] and an [dict get $lef_ports $name] in [file tail $lef_file]"
    }
}
dict for {name direction} $lef_ports {
    if {![dict exists $liberty_ports $name]} {
        fail "port $name is in [file tail $lef_file] but not in [file tail $liberty_file]"
    }
}
set missing [lmap name [dict keys $liberty_ports] { if {[dict exists $signoff_ports $name]} continue; set name }]
set extra [lmap name [dict keys $signoff_ports] { if {[dict exists $liberty_ports $name]} continue; set name }]
if {[llength $missing] || [llength $extra]} {
    fail "sign-off's ports differ from the views': [llength $missing] only in the views\
        ([short_list $missing]), [llength $extra] only in sign-off ([short_list $extra])"
}

# Group the bits into buses
set wrapper_ports [dict create]
set bus_bits [dict create]
foreach name [lsort -dictionary [dict keys $liberty_ports]] {
    set direction [dict get $liberty_ports $name]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
        dict lappend bus_bits $base $index
        dict set wrapper_ports $base $direction
    } else {
        dict set wrapper_ports $name $direction
    }
}
set declarations {}
set connections {}
dict for {name direction} $wrapper_ports {
    set range ""
    if {[dict exists $bus_bits $name]} {
        set indices [lsort -integer -unique [dict get $bus_bits $name]]
        set low [lindex $indices 0]
        set high [lindex $indices end]
        if {[llength $indices] != $high - $low + 1} {
            fail "bus $name has bits $low to $high with gaps, which no wrapper port can carry"
        }
        set range "\[$high:$low\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
}
if {$faults} {
    exit 1
}

# Write and link the wrapper, whose ports carry the block's port names
set wrapper ${design}_wrapper
set instance u_$design
set channel [open $wrapper_file w]
puts $channel "// One instance of $design, written by the view check"
puts $channel "module $wrapper ([join [dict keys $wrapper_ports] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $design $instance ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper_file
link_design $wrapper

# Time the recovery and removal checks, and leave the preset and clear arcs out of the slacks
# A chip's timing leaves those arcs out unless told, so the slacks are those of clocked paths.
# The reset-to-output times are read once the slacks are taken.
set sta_preset_clear_arcs_enabled 0
set sta_recovery_removal_checks_enabled 1

# Read the constraints one statement at a time
# Each statement that fails or matches nothing is named, and the rest are still read.
set channel [open $sdc_file]
set sdc_lines [split [read $channel] "\n"]
close $channel
set statement ""
set line_number 0
set sdc_faults {}
set sdc_notes {}
set sdc_drivers 0
foreach sdc_line $sdc_lines {
    incr line_number
    if {$statement eq ""} {
        if {[string trim $sdc_line] eq "" || [string match "#*" [string trim $sdc_line]]} {
            continue
        }
        set first_line $line_number
    }
    append statement $sdc_line "\n"
    if {[string match {*\\} $sdc_line] || ![info complete $statement]} {
        continue
    }
    # Take the block's current_design as the wrapper, which stands in for it
    if {[regexp "^current_design\\s+\\{?$design\\}?\\s*\$" [string trim $statement]]} {
        lappend sdc_notes "line $first_line: current_design $design, read as $wrapper"
        set statement ""
        continue
    }
    if {[regexp {^\s*set_driving_cell\s} $statement]} {
        set sdc_drivers 1
    }
    set sdc_messages ""
    set sdc_failed [catch {with_output_to_variable sdc_messages [list uplevel #0 $statement]} sdc_error]
    set complaints [lsearch -all -inline -regexp [split $sdc_messages "\n"] {^\[(ERROR|WARNING) }]
    if {$sdc_failed && ![llength $complaints]} {
        lappend complaints $sdc_error
    }
    if {[llength $complaints]} {
        lappend sdc_faults "line $first_line: [join $complaints {; }]"
    }
    set statement ""
}
if {$statement ne ""} {
    lappend sdc_faults "line $first_line: the file ends inside this statement"
}

# Name the first few failed statements
set shown_sdc_faults 5
foreach sdc_fault [lrange $sdc_faults 0 [expr {$shown_sdc_faults - 1}]] {
    fail "[file tail $sdc_file] $sdc_fault"
}
if {[llength $sdc_faults] > $shown_sdc_faults} {
    fail "[expr {[llength $sdc_faults] - $shown_sdc_faults}] more statements of [file tail $sdc_file] failed or matched nothing,\
        each listed in $report_file"
}

# Find the clock ports of this mode
set clock_ports [dict create]
set propagated_ports {}
foreach clock [all_clocks] {
    set propagated [get_property $clock is_propagated]
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        dict lappend clock_ports $name "[get_name $clock] [expr {$propagated ? "propagated" : "ideal"}]"
        if {$propagated} {
            lappend propagated_ports $name
        }
    }
}

# Drive the inputs as sign-off does, where the constraints leave the drivers to the chip
# Clock ports stay sharp, because their port delays count from the edge at the block's clock port.
set driven {}
if {!$sdc_drivers} {
    dict for {port options} $signoff_drivers {
        if {[dict exists $clock_ports $port]} {
            continue
        }
        if {[catch {set_driving_cell {*}$options [get_ports $port]} driver_error]} {
            fail "sign-off's driver of $port can't be set: $driver_error"
            continue
        }
        lappend driven [lindex $options [lsearch -exact $options -lib_cell]+1]
    }
}

# Sort the arcs by port and kind
# A view may give an arc twice, once with early and once with late times, so each is kept once.
set check_roles {setup hold recovery removal nochange skew}
set output_roles {"Reg Clk to Q" "clock to output" "Latch En to Q" "clock to output" "Reg Set/Clr" "reset to output"}
set arcs [dict create]
set kind_counts [dict create]
proc add_arc {port kind other} {
    global arcs
    set others [expr {[dict exists $arcs $port $kind] ? [dict get $arcs $port $kind] : {}}]
    if {$other ni $others} {
        dict set arcs $port $kind [linsert $others end $other]
    }
}
set seen_arcs [dict create]
foreach arc_set [$cell timing_arc_sets] {
    set from [get_name [$arc_set from]]
    set to [get_name [$arc_set to]]
    set role [$arc_set role]
    if {[dict exists $seen_arcs [list $from $to $role]]} {
        continue
    }
    dict set seen_arcs [list $from $to $role] 1
    if {$role in $check_roles} {
        set kind $role
        add_arc $to $kind $from
        add_arc $from "check clock" $to
    } elseif {[dict exists $output_roles $role]} {
        set kind [dict get $output_roles $role]
        add_arc $to $kind $from
        add_arc $from $kind $to
    } elseif {$role in {"min clock tree path" "max clock tree path"}} {
        set kind "clock tree path"
        add_arc $from $kind [lindex $role 0]
    } elseif {$role in {width period}} {
        set kind "pulse width"
        add_arc $from $kind $role
    } else {
        set kind $role
        add_arc $to $kind $from
        add_arc $from $kind $to
    }
    dict incr kind_counts $kind
}

# Judge each port by the view's arcs
# The arcs of a timing view hold in every mode, so a port that the constraints hold constant still needs them.
set unread [expr {[dict exists $unread_inputs $design] ? [dict get $unread_inputs $design] : {}}]
set used_allowances {}
set with_arcs 0
set allowed 0
set without_arcs 0
set rows {}
set least [dict create]
set differences {}
foreach name [lsort -dictionary [dict keys $liberty_ports]] {
    set direction [dict get $liberty_ports $name]
    set pin [get_pins $instance/$name]
    set kinds [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    set timing_kinds [dict remove $kinds "pulse width"]

    # Note clocks and constants
    set state {}
    if {[dict exists $clock_ports $name]} {
        lappend state "clock [join [dict get $clock_ports $name] {, }]"
    }
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
        lappend state "held at $value"
    }

    # Look up unread inputs
    set reason ""
    foreach {pattern text} $unread {
        if {$direction eq "input" && [string match [string map {\[ \\\[ \] \\\]} $pattern] $name]} {
            set reason $text
            lappend used_allowances $pattern
        }
    }

    if {[dict size $timing_kinds]} {
        incr with_arcs
        if {$reason ne ""} {
            fail "port $name is listed as an input that the block does not read, but has arcs in [file tail $liberty_file]"
        }
    } elseif {$reason ne ""} {
        incr allowed
        puts "View check: $session: $name has no arc, allowed: $reason"
    } else {
        incr without_arcs
        set held [lsearch -inline -glob $state "held at *"]
        fail "port $name has no arc in [file tail $liberty_file][expr {$held ne {} ? ", and is $held by case analysis in $mode" : {}}]"
    }

    # Expect the tree's delay at a propagated clock port
    if {$name in $propagated_ports && ![dict exists $kinds "clock tree path"]} {
        fail "clock port $name is propagated but has no clock tree path in [file tail $liberty_file]"
    }

    # List the arcs with both slacks
    set descriptions {}
    dict for {kind others} $kinds {
        lappend descriptions "$kind ([short_list $others])"
    }
    set columns {}
    foreach side {max min} check {setup hold} {
        set slack [get_property $pin slack_$side]
        set constrained [expr {[string is double -strict $slack] && abs($slack) < 1e9}]
        set signoff_has [dict exists $signoff_slacks $name $side]
        set signoff_slack [expr {$signoff_has ? [dict get $signoff_slacks $name $side] : {}}]
        set difference "-"
        if {$constrained && $signoff_has} {
            set difference [format %+.1f [expr {$slack - $signoff_slack}]]
            lappend differences [list [expr {abs($slack - $signoff_slack)}] $difference $name $check]
        }
        if {$constrained} {
            if {![dict exists $least $check] || $slack < [lindex [dict get $least $check] 0]} {
                dict set least $check [list $slack $name $signoff_slack]
            }
        }
        set against [expr {$signoff_has ? " against sign-off's [format %.1f $signoff_slack] ps" : ""}]

        # Fail on a negative slack, on a check that only sign-off times, and on one that the views pass more easily
        if {$constrained && $slack < 0} {
            fail "port $name reads [format %.1f $slack] ps of $check slack on the views$against"
        } elseif {!$constrained && $signoff_has} {
            fail "port $name has [format %.1f $signoff_slack] ps of $check slack in sign-off, but no $check check on the views"
        } elseif {$constrained && $signoff_has && $slack > $signoff_slack + $view_slack_allowance} {
            fail "port $name reads [format %.1f $slack] ps of $check slack on the views$against, more than the\
                [format %.1f $view_slack_allowance] ps allowed"
        }
        lappend columns [expr {$constrained ? [format %.1f $slack] : "-"}] $difference
    }
    if {![llength $descriptions]} {
        lappend descriptions [expr {$reason ne "" ? "none, allowed: $reason" : "none"}]
    }
    lappend rows [format "%-28s %-6s %9s %9s %9s %9s  %-24s %s" $name $direction {*}$columns [join $state "; "] \
        [join $descriptions "; "]]
}

# Name the least slacks and the largest difference from sign-off
set slack_summary {}
foreach check {setup hold} {
    if {[dict exists $least $check]} {
        lassign [dict get $least $check] slack name signoff_slack
        lappend slack_summary [format "least %s %.1f ps at %s%s" $check $slack $name \
            [expr {$signoff_slack ne "" ? [format " (sign-off %.1f)" $signoff_slack] : ""}]]
    } else {
        lappend slack_summary "no $check check"
    }
}
if {[llength $differences]} {
    lassign [lindex [lsort -real -decreasing -index 0 $differences] 0] size difference name check
    lappend slack_summary "largest difference from sign-off $difference ps ($check at $name)"
    set above [lsearch -all -inline -regexp $differences {^\S+ \+}]
    if {[llength $above]} {
        lassign [lindex [lsort -real -decreasing -index 1 $above] 0] size difference name check
        lappend slack_summary "[llength $above] above sign-off's, the most $difference ps ($check at $name)"
    }
}
lappend slack_summary "[llength $differences] slacks compared with sign-off"
if {[llength $driven]} {
    lappend slack_summary "[llength $driven] inputs driven as in sign-off ([join [lsort -unique $driven] {, }])"
}
puts "View check: $session: [join $slack_summary {, }]"
foreach {pattern text} $unread {
    if {$pattern ni $used_allowances} {
        fail "the input $pattern, listed as unread, names no input of $design"
    }
}

# Find endpoints and ports that the constraints leave out
with_output_to_variable setup_text {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks
}
set findings {}
foreach line [split $setup_text "\n"] {
    if {[regsub {^Warning: } $line "" headline]} {
        lappend findings [string trimright $headline .] {}
    } elseif {[string trim $line] ne "" && [llength $findings]} {
        lset findings end [linsert [lindex $findings end] end [string trim $line]]
    }
}
set unconstrained 0
foreach {headline names} $findings {
    if {[regexp {(\d+) unconstrained endpoint} $headline -> unconstrained]} {
        set headline "$unconstrained [expr {$unconstrained == 1 ? "endpoint" : "endpoints"}] unconstrained"
    }
    fail "$headline: [short_list $names]"
}

# Time each reset-to-output arc from the reset's fall at the port
set reset_rows {}
set sta_preset_clear_arcs_enabled 1
dict for {port kinds} $arcs {
    if {![dict exists $kinds "reset to output"] || [dict get $liberty_ports $port] ne "output"} {
        continue
    }
    foreach reset [dict get $kinds "reset to output"] {
        with_output_to_variable path_text {
            report_checks -from [get_ports $reset] -to [get_ports $port] -path_delay max -unconstrained \
                -format full -digits 1
        }
        if {![regexp {(-?[0-9.]+)\s+data arrival time} $path_text -> arrival]} {
            fail "no path from $reset to $port through its reset arc"
            continue
        }
        lappend reset_rows [format "%-28s %-10s %9.1f" $port $reset $arrival]
        lappend reset_times $arrival
    }
}
set sta_preset_clear_arcs_enabled 0
if {[llength $reset_rows]} {
    puts "View check: $session: [llength $reset_rows] reset-to-output arcs, latest\
        [format %.1f [tcl::mathfunc::max {*}$reset_times]] ps after the reset's fall at the port"
}

# Write the report
set result [expr {$faults == 0 ? "PASS" : $faults == 1 ? "FAIL, 1 fault" : "FAIL, $faults faults"}]
set channel [open $report_file w]
puts $channel "View check of $design in $mode at $corner"
puts $channel "Views: $lef_file, $liberty_file"
puts $channel "Constraints: $sdc_file"
puts $channel "Wrapper: $wrapper_file, instance $instance"
puts $channel "Sign-off: $signoff_table"
puts $channel "Slacks in ps at the block's pin, setup and hold, each with its difference (Diff), the views' slack less sign-off's;\
    - where no constrained path reaches it"
puts $channel "An input's sign-off slack is the least of the endpoints whose worst path starts at it, so it can exceed the\
    input's own least slack."
puts $channel "Inputs driven as in sign-off: [expr {[llength $driven] ? "[llength $driven] ([join [lsort -unique $driven] {, }])" : "none"}]"
puts $channel [join $slack_summary "\n"]
puts $channel ""
puts $channel [format "%-28s %-6s %9s %9s %9s %9s  %-24s %s" Port Dir Setup Diff Hold Diff "In $mode" Arcs]
puts $channel [join $rows "\n"]
puts $channel ""
puts $channel "Reset to output, latest arrival after the reset's fall at its port (ps):"
puts $channel [expr {[llength $reset_rows] ? [join $reset_rows "\n"] : "none"}]
puts $channel ""
puts $channel "Constraint statements read in the wrapper's terms:"
puts $channel [expr {[llength $sdc_notes] ? [join $sdc_notes "\n"] : "none"}]
puts $channel ""
puts $channel "Constraint statements that failed or matched nothing:"
puts $channel [expr {[llength $sdc_faults] ? [join $sdc_faults "\n"] : "none"}]
puts $channel ""
puts $channel "Constraint checks:"
puts $channel [expr {[string trim $setup_text] eq "" ? "none found" : [string trimright $setup_text]}]
puts $channel ""
puts $channel "Result: $result"
close $channel

set counts {}
foreach kind {setup hold recovery removal "clock to output" "reset to output" combinational "clock tree path"} {
    lappend counts "[expr {[dict exists $kind_counts $kind] ? [dict get $kind_counts $kind] : 0}] $kind"
}
puts "View check: $session: $result: [dict size $liberty_ports] ports,\
    $with_arcs with arcs, $allowed allowed and $without_arcs faulty without an arc, arcs by kind [join $counts {, }],\
    $unconstrained unconstrained endpoints; report $report_file"
if {$faults} {
    exit 1
}
