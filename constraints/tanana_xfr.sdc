# Top-level constraints

# Mode, from the flow or from sign-off
if {![info exists ::mode]} {
    set ::mode $::env(SIGNOFF_MODE)
}
source /opt/signoff/sdc.tcl

# Core and fabric clocks
set core_period [expr {$::mode eq "shift" ? 10000 : 840}]
set fabric_period [expr {$::mode eq "shift" ? 10000 : 1666.7}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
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
# The banks have a typical view only.
set_timing_derate -early $macro_early_derate -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late $macro_late_derate -cell_delay [get_lib_cells */fakeram_256x128]
# The window macros have a typical view only too, and are seen only where the partitions are read flat.
set window_macros [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $window_macros]} {
    set_timing_derate -early $macro_early_derate -cell_delay $window_macros
    set_timing_derate -late $macro_late_derate -cell_delay $window_macros
}

# Drivers and loads
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port groups by clock, with scan chain 8 on the fabric clock
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit <= 40} {incr bit} {
    if {$bit != 8} {
        lappend core_scan_in "scan_in\[$bit\]"
        lappend core_scan_out "scan_out\[$bit\]"
    }
}
set core_data_inputs [get_ports {me* ingress_* egress_*} -filter "direction == input"]
set core_data_outputs [get_ports {me* ingress_* egress_*} -filter "direction == output"]
set core_scan_inputs [get_ports [concat scan_en $core_scan_in]]
set core_scan_outputs [get_ports $core_scan_out]
set fabric_data_inputs [get_ports ahb_* -filter "direction == input"]
set fabric_data_outputs [get_ports ahb_* -filter "direction == output"]
set fabric_scan_input [get_ports {scan_in[8]}]
set fabric_scan_output [get_ports {scan_out[8]}]

set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]
set_input_delay {*}$core_outside -min 0 [concat $core_data_inputs $core_scan_inputs]
set_output_delay {*}$core_outside -min 0 [concat $core_data_outputs $core_scan_outputs]
set_input_delay {*}$fabric_outside -min 0 [concat $fabric_data_inputs $fabric_scan_input]
set_output_delay {*}$fabric_outside -min 0 [concat $fabric_data_outputs $fabric_scan_output]

if {$::mode ne "shift"} {
    # Microengine ports
    set microengine_budget 336
    set_input_delay {*}$core_outside -max $microengine_budget [get_ports me* -filter "direction == input"]
    set_output_delay {*}$core_outside -max $microengine_budget [get_ports me* -filter "direction == output"]

    # Ingress and egress
    set network_budget 420
    set_input_delay {*}$core_outside -max $network_budget [get_ports {ingress_* egress_*} -filter "direction == input"]
    set_output_delay {*}$core_outside -max $network_budget [get_ports {ingress_* egress_*} -filter "direction == output"]

    # AHB-Lite
    set fabric_budget 833
    set_input_delay {*}$fabric_outside -max $fabric_budget $fabric_data_inputs
    set_output_delay {*}$fabric_outside -max $fabric_budget $fabric_data_outputs

    # Scan ports in functional mode
    set scan_budget 420
    set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
    set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
    set_input_delay {*}$fabric_outside -max $scan_budget $fabric_scan_input
    set_output_delay {*}$fabric_outside -max $scan_budget $fabric_scan_output
    # The tester samples scan outputs only in shift, so in functional mode the last flop of each chain has no path that matters at the port.
    set_false_path -to [concat $core_scan_outputs $fabric_scan_output]
} else {
    # Scan shift, every port
    set tester_budget 4000
    set_input_delay {*}$core_outside -max $tester_budget [concat $core_data_inputs $core_scan_inputs]
    set_output_delay {*}$core_outside -max $tester_budget [concat $core_data_outputs $core_scan_outputs]
    set_input_delay {*}$fabric_outside -max $tester_budget [concat $fabric_data_inputs $fabric_scan_input]
    set_output_delay {*}$fabric_outside -max $tester_budget [concat $fabric_data_outputs $fabric_scan_output]
}

# Resets
set reset_bound [expr {$core_period / 2}]
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
# The resets assert asynchronously and are released through their synchronizers, so only their spread over the die is bounded.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# Reset assertion has no hold relation to either clock, since the synchronizers release it.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Crossings between the core and fabric clocks
set crossing_bound $core_period
# Control bits cross through two-flop synchronizers and data through a held request and acknowledge, so each path is bounded to one core period to keep held data ahead of its synchronized strobe.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The fabric-to-core direction has the same synchronizers and held registers, and the same bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold has no meaning between the asynchronous clocks, because every receiver is a synchronizer or a held register.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The fabric-to-core direction has the same receivers, so its hold is cut for the same reason.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
