# Partition constraints

# Mode, from the flow or from sign-off
if {![info exists ::mode]} {
    set ::mode $::env(SIGNOFF_MODE)
}
source /opt/signoff/sdc.tcl

# Core clock
set period [expr {$::mode eq "shift" ? 10000 : 840}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable, left free during layout so that shift and capture paths are both repaired and the enable gets a buffer tree
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    # Scan enable is held at 1 in shift and at 0 in functional mode, so that each mode times only its own paths.
    set_case_analysis [expr {$::mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# Macros with a typical view only are timed as the kit's cells move from TT to each corner.
# BUFx4_ASAP7_75t_R at its smallest slew and load is 1.41 times slower at SS and 0.755 times as slow at FF,
# and a macro then takes the cells' 5% on top: 1.41 x 1.05 = 1.481 late at SS, 0.755 x 0.95 = 0.717 early
# at FF. TT and the other side of each corner keep twice the cells' derate, 1.10 late and 0.90 early.
# The corner is that of the cell libraries read: a session that holds SS and FF together, as the layout's
# does, takes SS's late figure and FF's early one at both, since each binds only on its own corner's side.
set macro_corners {}
foreach library [get_libs *] {
    if {[regexp {^asap7sc7p5t_.*_(SS|TT|FF)_} [get_name $library] -> library_corner]
            && $library_corner ni $macro_corners} {
        lappend macro_corners $library_corner
    }
}
if {![llength $macro_corners]} {
    error "no ASAP7 cell library of SS, TT or FF is read, so the macros' derates have no corner"
}
set macro_late_derate [expr {"SS" in $macro_corners ? 1.481 : 1.10}]
set macro_early_derate [expr {"FF" in $macro_corners ? 0.717 : 0.90}]
# The window macros have a typical view only.
set_timing_derate -early $macro_early_derate -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late $macro_late_derate -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
# Every pin but the clock takes the top's driver and load from the budgets. Timing views for the top
# are written with port_drivers at 0, because a driver on the clock port would enter every arc.
# The budget check of the final layouts names the budgets that it measured in budget_file.
if {![info exists ::budget_file]} {
    set ::budget_file constraints/xfr_partition_budgets.sdc
}
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set ::budget_section boundary
source $::budget_file
# Hold-side drivers and loads of the spine inputs in shift
if {$::mode eq "shift"} {
    set ::budget_section shift_boundary
    source $::budget_file
}

set outside [at_mean_arrival clk]
set microengine_inputs [get_ports me_* -filter "direction == input"]
set microengine_outputs [get_ports me_* -filter "direction == output"]
set spine_inputs [get_ports {cmd_credit push_* pull_request_* cmpl_* scan_en scan_in* rst_n}]
set spine_outputs [get_ports {cmd_* pull_* scan_out*} -filter "direction == output"]
set_input_delay {*}$outside -min 0 [concat $microengine_inputs $spine_inputs]
set_output_delay {*}$outside -min 0 [concat $microengine_outputs $spine_outputs]

if {$::mode ne "shift"} {
    # Microengine ports, behind the top's port buffer and edge-strip wire
    set top_port_buffer 20
    set microengine_budget [expr {336 + $top_port_buffer}]
    set_input_delay {*}$outside -max $microengine_budget $microengine_inputs
    set_output_delay {*}$outside -max $microengine_budget $microengine_outputs

    # Spine ports, from the top's registers at the spine centre and at the push station
    set top_clock_to_output 100
    set top_setup 25
    set top_capture_select 40
    set wire_delay_per_micron 0.7
    set spine_centre_reach 140
    set push_station_reach 50
    set reset_tree_reach 250
    set from_spine_centre [expr {$top_clock_to_output + $wire_delay_per_micron * $spine_centre_reach}]
    set to_spine_centre [expr {$wire_delay_per_micron * $spine_centre_reach + $top_capture_select + $top_setup}]
    set from_push_station [expr {$top_clock_to_output + $wire_delay_per_micron * $push_station_reach}]
    set from_reset_tree [expr {$top_clock_to_output + $wire_delay_per_micron * $reset_tree_reach}]
    set_input_delay {*}$outside -max $from_spine_centre [get_ports {cmd_credit pull_request_* scan_en scan_in*}]
    set_input_delay {*}$outside -max $from_push_station [get_ports {push_* cmpl_*}]
    set_input_delay {*}$outside -max $from_reset_tree [get_ports rst_n]
    set_output_delay {*}$outside -max $to_spine_centre $spine_outputs

    # Budgets of the allocation, in place of the first estimates wherever a path of the top reaches the pin
    set ::budget_section delays
    source $::budget_file
} else {
    # Scan shift, every port
    set tester_budget 4000
    set_input_delay {*}$outside -max $tester_budget [concat $microengine_inputs $spine_inputs]
    set_output_delay {*}$outside -max $tester_budget [concat $microengine_outputs $spine_outputs]

    # Least delays of the spine ports, whose top registers drive them in shift as in functional mode
    set ::budget_section shift
    source $::budget_file
}
