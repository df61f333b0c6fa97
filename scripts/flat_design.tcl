# Flat design of both levels

source flow/settings.tcl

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

set session_start [clock milliseconds]
if {$corner ni {SS TT FF}} {
    stop "corner '$corner' is not one of SS, TT and FF"
}
if {$mode ni {func shift}} {
    stop "mode '$mode' is not one of func and shift"
}

# Find the inputs
# The top's netlist and SPEF are the routed ones where they were copied, else the netlist after the
# clock tree with the estimate of its wires. Never both, since the inputs are written afresh each time.
set inputs [setting FLAT_INPUTS build/flat/inputs]
set manifest_file $inputs/manifest.txt
set partition_netlist $inputs/partition/final.v
set partition_parasitics $inputs/partition/final.spef
if {[file exists $inputs/top/final.spef]} {
    set top_netlist $inputs/top/final.v
    set top_parasitics $inputs/top/final.spef
    set top_estimated 0
} elseif {[file exists $inputs/top/cts_estimate.spef]} {
    set top_netlist $inputs/top/cts.v
    set top_parasitics $inputs/top/cts_estimate.spef
    set top_estimated 1
} else {
    stop "$inputs/top holds no SPEF of the top, neither final.spef nor cts_estimate.spef"
}
foreach path [list $manifest_file $partition_netlist $partition_parasitics $top_netlist $top_parasitics] {
    if {![file readable $path] || [file size $path] == 0} {
        stop "$path is missing or empty"
    }
}
set channel [open $manifest_file]
set manifest [string trim [read $channel]]
close $channel

# Read the corner's cells and the macros' typical view
foreach library [concat $libraries($corner) $macro_libraries] {
    read_liberty $library
}

# Read both levels and link the top
read_verilog $partition_netlist
read_verilog $top_netlist
link_design -hier tanana_xfr
set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == xfr_partition" *] {get_full_name $cell}]]
if {$partitions ne {u_partition_0 u_partition_1 u_partition_2 u_partition_3}} {
    stop "the top holds partition instances '$partitions', not u_partition_0 to u_partition_3"
}

# Stop on a cell without a timing view, whose paths would be left out
# Taps, decaps and fillers have none and carry no signal, so they may stand as empty boxes.
set unknown_cells {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ni {"" NULL}} {
        continue
    }
    if {![regexp {^(TAPCELL|DECAP|FILLER)} [get_property $cell ref_name]]} {
        lappend unknown_cells "[get_full_name $cell] ([get_property $cell ref_name])"
    }
}
if {[llength $unknown_cells]} {
    stop "[llength $unknown_cells] cells have no timing view at $corner, first [join [lrange $unknown_cells 0 4] {, }]"
}

# Sort driver pins by level, from the list that report_parasitic_annotation gives
proc drivers_by_level {text section} {
    set counts [dict create]
    set lines [split $text \n]
    set inside 0
    foreach line $lines {
        if {[regexp {^Found \d+ (\S+ )?unannotated drivers} $line -> kind]} {
            set inside [expr {[string trim $kind] eq $section}]
            continue
        }
        if {!$inside || ![regexp {^ (\S.*)$} $line -> name]} {
            continue
        }
        set level top
        regexp {^(u_partition_\d+)/} $name -> level
        dict lappend counts $level $name
    }
    return $counts
}

# Count the drivers of each level before any parasitics are read
with_output_to_variable bare_text { report_parasitic_annotation -report_unannotated }
set all_drivers [drivers_by_level $bare_text ""]

# Read the top's parasitics, and the partition's into each copy
read_spef $top_parasitics
foreach partition $partitions {
    read_spef -path $partition $partition_parasitics
}

# Tell whether an unannotated driver needs no parasitics: it has no loads, or a tie cell holds it constant
proc needs_no_parasitics {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        return 0
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 1
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads] && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        return 1
    }
    if {![get_property $pin is_port] && [string match TIE* [get_property [get_property $pin instance] ref_name]]} {
        return 1
    }
    return 0
}

# Check that the parasitics annotate every loaded net of each level
with_output_to_variable annotated_text { report_parasitic_annotation -report_unannotated }
set missing [drivers_by_level $annotated_text ""]
set partial [drivers_by_level $annotated_text partially]
set annotation_lines {}
set annotation_faults {}
foreach level [concat top $partitions] {
    set file [expr {$level eq "top" ? $top_parasitics : $partition_parasitics}]
    set total [expr {[dict exists $all_drivers $level] ? [llength [dict get $all_drivers $level]] : 0}]
    set exempt 0
    set lacking {}
    if {[dict exists $missing $level]} {
        foreach name [dict get $missing $level] {
            if {[needs_no_parasitics $name]} {
                incr exempt
            } else {
                lappend lacking $name
            }
        }
    }
    set partly [expr {[dict exists $partial $level] ? [dict get $partial $level] : {}}]
    set loaded [expr {$total - $exempt}]
    set annotated [expr {$loaded - [llength $lacking] - [llength $partly]}]
    set share [expr {$loaded ? 100.0 * $annotated / $loaded : 0.0}]
    set line [format "%s: %d of %d drivers annotated by %s (%.2f%%), leaving out %d without loads or tied to a constant" \
        $level $annotated $loaded $file $share $exempt]
    lappend annotation_lines $line
    puts "$::check_name: $line"
    if {!$loaded || [llength $lacking] || [llength $partly]} {
        set examples [join [lrange [concat $lacking $partly] 0 4] ", "]
        lappend annotation_faults [format "%s %.2f%% annotated by %s, %d drivers without parasitics and %d in part only (%s)" \
            $level $share $file [llength $lacking] [llength $partly] $examples]
    }
}
if {[llength $annotation_faults]} {
    stop "parasitics do not annotate every loaded net: [join $annotation_faults {; }]"
}

# Read the top's constraints for the mode, with the clocks propagated
# They set every derate: 5% on cells and wires, and the macros' corner derates for the corner read.
set clock_tree_built 1
read_sdc constraints/tanana_xfr.sdc
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        stop "clock [get_full_name $clock] is not propagated"
    }
}

# Read extra constraints, for what-if runs and the failing cases of the tests
set extra_constraints [setting FLAT_EXTRA_CONSTRAINTS ""]
if {$extra_constraints ne ""} {
    if {![file readable $extra_constraints]} {
        stop "$extra_constraints is missing"
    }
    source $extra_constraints
}

# Describe the run for the report headers
set header {}
lappend header "Design: tanana_xfr flat, with the partition netlist in u_partition_0 to u_partition_3"
lappend header "Mode $mode, corner $corner, cells at $corner and the macros' typical view"
lappend header "Constraints: constraints/tanana_xfr.sdc, clocks propagated"
if {$extra_constraints ne ""} {
    lappend header "Extra constraints: $extra_constraints"
}
lappend header "Derates: those of the constraints, 5% early and late on cells and wires, and on $macro_names\
    [format %.3f $::macro_late_derate] late and [format %.3f $::macro_early_derate] early at $corner"
lappend header "Estimates: $macro_names have a typical view only, so paths through them are estimates at every corner"
foreach clock [all_clocks] {
    set arrival [at_mean_arrival $clock]
    if {[dict exists $arrival -reference_pin]} {
        lappend header "Port delays on [get_full_name $clock] count from [get_full_name [dict get $arrival -reference_pin]],\
            the register nearest the mean arrival over both levels"
    }
}
if {$top_estimated} {
    lappend header "TOP WIRES ARE AN ESTIMATE: $top_parasitics comes from the placement, not from extraction"
} else {
    lappend header "Top wires: extracted, $top_parasitics"
}
lappend header "Partition wires: extracted, $partition_parasitics, read into each copy"
foreach line $annotation_lines {
    lappend header "Annotation, $line"
}
foreach line [split $manifest \n] {
    lappend header "Input $line"
}
