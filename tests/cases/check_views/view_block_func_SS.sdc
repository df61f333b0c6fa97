# Small block constraints for the view check tests, functional mode
current_design view_block
create_clock -name clk -period 840 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_clock_uncertainty -setup 25 [get_clocks {clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk}]
set_case_analysis 0 [get_ports {scan_en}]
set_input_delay 336 -clock [get_clocks {clk}] -max [get_ports {a d[0] d[1] scan_en spare}]
set_input_delay 50 -clock [get_clocks {clk}] -min [get_ports {a d[0] d[1] scan_en spare}]
set_input_delay 0 -clock [get_clocks {clk}] [get_ports {rst_n}]
set_output_delay 336 -clock [get_clocks {clk}] -max [get_ports {q[0] q[1] y}]
set_output_delay 0 -clock [get_clocks {clk}] -min [get_ports {q[0] q[1] y}]
set_load -pin_load 10 [get_ports {q[0] q[1] y}]
# Reset assertion has no hold relation to the clock, since the block releases it through a synchronizer.
set_false_path -hold -from [get_ports {rst_n}]
