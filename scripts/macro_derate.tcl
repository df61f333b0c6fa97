# Macro derate limits

set check_name "Macro derate"
set timed_level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "flat"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# Take a setting from the environment, or the usual one
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Stop the session with a plain message
proc stop {message} {
    puts "$::check_name: FAIL: $message"
    exit 1
}

if {$timed_level ni {partition top flat}} {
    stop "level '$timed_level' is not one of partition, top and flat"
}
if {$corner ni {SS FF}} {
    stop "corner '$corner' is not one of SS and FF"
}
if {$mode ni {func shift}} {
    stop "mode '$mode' is not one of func and shift"
}

# Clear the reports of an earlier run, so that none is left standing if this one stops early
set results [setting MACRO_DERATE_RESULTS build/macro_derate]/${timed_level}_${mode}_$corner
file delete -force $results
file mkdir $results
set session_start [clock milliseconds]

# Stop on an input that is missing or empty
proc require {args} {
    foreach path $args {
        if {![file readable $path] || [file size $path] == 0} {
            stop "$path is missing or empty"
        }
    }
}

# Read the level as its sign-off times it, with the constraints' derates
# The flat design comes from the flat timing's own reader, which reads the top's constraints and sets no
# derate of its own.
switch $timed_level {
    partition {
        source flow/settings.tcl
        set partition_results [setting PARTITION_RESULTS build/partition]
        require $partition_results/final.odb $partition_results/final.spef
        foreach library [concat $libraries($corner) $macro_libraries] {
            read_liberty $library
        }
        read_db $partition_results/final.odb
        read_spef $partition_results/final.spef
        set clock_tree_built 1
        read_sdc constraints/xfr_partition.sdc
        set kinds {fakeregfile_128x64}
        set inputs [list $partition_results/final.odb $partition_results/final.spef]
    }
    top {
        source flow/settings.tcl
        set top_results [setting TOP_RESULTS build/top]
        set partition_views [setting PARTITION_VIEWS build/partition/views]
        set partition_view $partition_views/xfr_partition_$corner.lib
        require $top_results/final.odb $top_results/final.spef $partition_view
        foreach library [concat $libraries($corner) $macro_libraries $partition_view] {
            read_liberty $library
        }
        read_db $top_results/final.odb
        read_spef $top_results/final.spef
        set clock_tree_built 1
        read_sdc constraints/tanana_xfr.sdc
        set kinds {fakeram_256x128}
        set inputs [list $top_results/final.odb $top_results/final.spef $partition_view]
    }
    flat {
        source scripts/flat_design.tcl
        if {$top_estimated} {
            stop "the top's wires in $inputs are an estimate from placement, not extracted"
        }
        set kinds {fakeregfile_128x64 fakeram_256x128}
        set inputs [split $manifest \n]
    }
}

# Name the side that the corner signs off
# The late derate moves setup at the slow corner, and the early derate moves hold at the fast one. The
# derates are kept in hundredths, so that the steps add up exactly. The sign-off derates are those of the
# constraints, the kit's ratio with the cells' 5%, and the kit's ratios alone are those of BUFx4_ASAP7_75t_R
# at its smallest slew and load, SS or FF over TT, for each output edge.
if {$corner eq "SS"} {
    set side max
    set sense late
    set check setup
    set signoff_derate 148.1
    set direction 1
    set bound 300
    set kit_ratios {141 "kit ratio, rising" 152 "kit ratio, falling"}
} else {
    set side min
    set sense early
    set check hold
    set signoff_derate 71.7
    set direction -1
    set bound 0
    set kit_ratios {75.5 "kit ratio, rising" 72.2 "kit ratio, falling"}
}

# Stop if the timer holds another derate on a macro than the sign-off one
# The derates are read back from the timer itself, through the constraints that it writes, so that a derate
# set after the constraints were read counts as well. Every derate line on a library cell must parse.
set timer_constraints $results/timer_constraints.sdc
write_sdc $timer_constraints
set held [dict create]
set constraint_file [open $timer_constraints]
while {[gets $constraint_file line] >= 0} {
    if {![string match "set_timing_derate*get_lib_cells*" $line]} {
        continue
    }
    if {![regexp {^set_timing_derate -cell_delay -(early|late) ([0-9.]+) \[get_lib_cells \{([^ {}]+)\}\]$} \
            $line -> line_sense value lib_cell]} {
        close $constraint_file
        stop "cannot read the derate line '$line' of $timer_constraints"
    }
    dict lappend held [list [lindex [split $lib_cell /] end] $line_sense] $value
}
close $constraint_file
foreach kind $kinds {
    if {![dict exists $held [list $kind $sense]]} {
        stop "the timer holds no $sense derate on $kind (read back in $timer_constraints)"
    }
    foreach value [dict get $held [list $kind $sense]] {
        if {abs($value * 100.0 - $signoff_derate) > 0.01} {
            stop "the timer times $kind at a $sense derate of $value, not [format %.3f [expr {$signoff_derate / 100.0}]]\
                (read back in $timer_constraints)"
        }
    }
    puts "$check_name: the timer holds [join [dict get $held [list $kind $sense]] {, }] as the $sense derate of $kind"
}
set coarse_step 5

# Find each kind's macros and their pins
# The flat design holds the windows inside each partition copy, so the search goes through the hierarchy.
foreach kind $kinds {
    set cells [get_cells -hierarchical -quiet -filter "ref_name == $kind" *]
    if {![llength $cells]} {
        stop "no instance of $kind at the $timed_level level"
    }
    if {![llength [get_lib_cells -quiet */$kind]]} {
        stop "no timing view of $kind"
    }
    set macro_count($kind) [llength $cells]
    set macro_outputs($kind) [get_pins -of_objects $cells -filter "direction == output"]
    set macro_inputs($kind) [lmap pin [get_pins -of_objects $cells -filter "direction == input"] {
        expr {[get_property $pin is_clock] ? [continue] : $pin}
    }]
    puts "$check_name: $macro_count($kind) instances of $kind"
}

# Set the derate of some macro kinds, and the sign-off derate of the rest
proc set_macro_derate {swept hundredths} {
    global kinds sense signoff_derate
    foreach kind $kinds {
        set value [expr {$kind in $swept ? $hundredths : $signoff_derate}]
        set_timing_derate -$sense [format %.3f [expr {$value / 100.0}]] -cell_delay [get_lib_cells */$kind]
    }
}

# Give the worst path of the signed-off side as {slack start end}, through some pins or over the design
proc worst_path {arguments} {
    global side
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$arguments]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
        stop "slack '$slack' of a path is not a number"
    }
    list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# Time the swept kinds at one derate: the worst path launched by them, and the worst of the design
proc measure {swept hundredths} {
    global macro_outputs
    set_macro_derate $swept $hundredths
    set pins {}
    foreach kind $swept {
        lappend pins {*}$macro_outputs($kind)
    }
    set macro [worst_path [list -through $pins]]
    if {![llength $macro]} {
        stop "no $::check path through [join $swept { and }]"
    }
    set design [worst_path {}]
    if {![llength $design]} {
        stop "no $::check path in the design"
    }
    dict create derate $hundredths macro $macro design $design \
        closed [expr {[lindex $macro 0] >= 0 && [lindex $design 0] >= 0}]
}

# Format a derate in hundredths and a path
proc derate_text {hundredths} {
    format [expr {$hundredths == round($hundredths) ? "%.2f" : "%.3f"}] [expr {$hundredths / 100.0}]
}
proc path_text {path} {
    lassign $path slack start end
    format "%+.1f ps, %s to %s" $slack $start $end
}

# Write one measurement into the step list and the log
proc note {channel label result} {
    set line [format "%s %s %s: paths through the macros %s; all paths %s; %s" $label $::sense \
        [derate_text [dict get $result derate]] [path_text [dict get $result macro]] [path_text [dict get $result design]] \
        [expr {[dict get $result closed] ? "closed" : "OPEN"}]]
    puts $channel $line
    puts "$::check_name: $line"
}

# Write the full report of the worst path through the swept kinds
proc write_path {channel swept hundredths title} {
    global macro_outputs side
    set_macro_derate $swept $hundredths
    set pins {}
    foreach kind $swept {
        lappend pins {*}$macro_outputs($kind)
    }
    with_output_to_variable text {
        report_checks -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
    puts $channel "==== $title\n[string trim $text]\n"
}

# Step one set of kinds away from the sign-off derate until the check opens, then by hundredths
# A derate that already fails at sign-off is stepped back by hundredths until the check closes.
proc sweep {swept channel} {
    global signoff_derate direction bound coarse_step
    set label [join $swept "+"]
    set result [measure $swept $signoff_derate]
    note $channel $label $result
    set steps [list $result]
    set passing ""
    set failing ""
    if {![dict get $result closed]} {
        set failing $result
        for {set value [expr {$signoff_derate - $direction}]} {abs($value - $signoff_derate) <= 10} {set value [expr {$value - $direction}]} {
            set result [measure $swept $value]
            note $channel $label $result
            lappend steps $result
            if {[dict get $result closed]} {
                set passing $result
                break
            }
            set failing $result
        }
        return [list $passing $failing $steps]
    }
    set passing $result
    set step [expr {$direction * $coarse_step}]
    while {$failing eq ""} {
        set value [expr {[dict get $passing derate] + $step}]
        if {($value - $bound) * $direction > 0} {
            if {abs($step) == 1} {
                break
            }
            set step $direction
            continue
        }
        set result [measure $swept $value]
        note $channel $label $result
        lappend steps $result
        if {[dict get $result closed]} {
            set passing $result
        } elseif {abs($step) > 1} {
            set step $direction
        } else {
            set failing $result
        }
    }
    list $passing $failing $steps
}

puts "$check_name: $timed_level $mode at $corner, $check against the $sense derate of [join $kinds { and }]"
set step_file [open $results/steps.txt w]
set path_file [open $results/paths.txt w]
set summary [open $results/summary.txt w]
set header [list "Macro derate, $timed_level $mode at $corner, $check against the $sense derate (ps)" \
    "Sign-off derate of the macros: [derate_text $signoff_derate], after 5% on every cell and wire"]
foreach input $inputs {
    lappend header "Input $input"
}
foreach channel [list $step_file $path_file $summary] {
    puts $channel "[join $header \n]\n"
}

# Sweep each kind at its level, and in the flat design both kinds together first
set sweeps [lmap kind $kinds {list $kind}]
if {[llength $kinds] > 1} {
    set sweeps [concat [list $kinds] $sweeps]
}
set faults {}
foreach swept $sweeps {
    set label [join $swept "+"]
    lassign [sweep $swept $step_file] passing failing steps
    if {$passing ne "" && ([dict get $passing derate] - $signoff_derate) * $direction < 0} {
        lappend faults "$label closes $check only at [derate_text [dict get $passing derate]], short of the sign-off derate"
    }
    if {$passing eq ""} {
        lappend faults "$label does not close $check even at [derate_text [dict get $failing derate]]"
        set limit_text "none within 0.10 of sign-off"
    } else {
        set limit_text [derate_text [dict get $passing derate]]
        write_path $path_file $swept [dict get $passing derate] "$label at $limit_text, the $sense limit"
    }
    if {$failing eq ""} {
        set open_text "still closed at the bound [derate_text $bound]"
    } else {
        set open_text "open at [derate_text [dict get $failing derate]]: [path_text [dict get $failing macro]]"
        write_path $path_file $swept [dict get $failing derate] "$label at [derate_text [dict get $failing derate]], first open"
    }

    # Time the kit's corner ratios, with and without the cells' own derate
    set ratio_texts {}
    foreach {ratio name} $kit_ratios {
        set result [measure $swept $ratio]
        note $step_file "$label ($name)" $result
        lappend ratio_texts [format "%s %s %+.1f ps" $name [derate_text $ratio] [lindex [dict get $result macro] 0]]
    }

    set line [format "%s %s %s: %s %s limit %s" $timed_level $mode $corner $label $sense $limit_text]
    if {$passing ne ""} {
        append line ", worst path there [path_text [dict get $passing macro]]"
    }
    append line "; $open_text; [join $ratio_texts {; }]"
    puts $summary $line
    puts "$check_name: $line"
    set_macro_derate $kinds $signoff_derate
}

# Report the worst path launched by each macro, at the sign-off derate and at the kit's rising ratio
set kit_ratio [lindex $kit_ratios 0]
set instance_paths [dict create]
foreach hundredths [list $signoff_derate $kit_ratio] {
    set_macro_derate $kinds $hundredths
    foreach kind $kinds {
        foreach cell [get_cells -hierarchical -filter "ref_name == $kind" *] {
            set path [worst_path [list -through [get_pins -of_objects $cell -filter "direction == output"]]]
            if {![llength $path]} {
                stop "no $check path through [get_full_name $cell]"
            }
            dict set instance_paths [get_full_name $cell] $hundredths $path
        }
    }
}
set_macro_derate $kinds $signoff_derate
set instance_file [open $results/instances.txt w]
puts $instance_file "[join $header \n]\n"
puts $instance_file [format "%-40s %10s %10s  %s" macro [derate_text $signoff_derate] [derate_text $kit_ratio] \
    "worst endpoint at [derate_text $kit_ratio]"]
foreach name [lsort -dictionary [dict keys $instance_paths]] {
    set at_signoff [dict get $instance_paths $name $signoff_derate]
    set at_ratio [dict get $instance_paths $name $kit_ratio]
    set line [format "%-40s %+10.1f %+10.1f  %s" $name [lindex $at_signoff 0] [lindex $at_ratio 0] [lindex $at_ratio 2]]
    puts $instance_file $line
    puts "$check_name: $line"
}
close $instance_file

# Report the paths into the macros, whose checks the cell delay derate leaves as they are
foreach kind $kinds {
    set path [worst_path [list -to $macro_inputs($kind)]]
    if {![llength $path]} {
        stop "no $check path into $kind"
    }
    set line [format "%s %s %s: %s inputs, worst %s path at sign-off derates %s" $timed_level $mode $corner $kind $check \
        [path_text $path]]
    puts $summary $line
    puts "$check_name: $line"
}

set seconds [expr {([clock milliseconds] - $session_start) / 1000.0}]
puts $summary [format "Run time: %.0f s" $seconds]
foreach channel [list $step_file $path_file] {
    close $channel
}
if {[llength $faults]} {
    puts $summary "Result: FAIL, [join $faults {; }]"
    close $summary
    stop "$timed_level $mode at $corner: [join $faults {; }] (reports in $results)"
}
puts $summary "Result: PASS"
close $summary
puts "$check_name: PASS, $timed_level $mode at $corner in [format %.0f $seconds] s (reports in $results)"
