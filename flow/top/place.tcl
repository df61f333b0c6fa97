# Top placement

source flow/top/read_design.tcl
read_db $results/scan.odb
set mode func
read_sdc constraints/tanana_xfr.sdc
source $layer_rc_script
set_wire_rc -signal -layers $signal_estimate_layers
set_dont_use $layout_dont_use

# Keep every port's buffer through the repairs
# Timing repair may take out a buffer that does not pay for itself, and sign-off fails a port that
# meets logic before a buffer.
set_opt_config -keep_port_buffers 1
set_routing_layers -signal M2-[lindex [split $top_signal_layers -] 1] -clock $top_clock_layers

# Set placement regions
source flow/top/regions.tcl

# Place once for the chains, then place the pins against the cells
global_placement -skip_io -density $placement_density
source flow/top/scan_stitch.tcl
source flow/top/pins.tcl

# Place again, driven by timing
global_placement -timing_driven -skip_initial_place -density $placement_density

# Buffer ports, build the scan enable's tree, and repair slew and load
# The port buffers land in the strip between the partitions and the die edge, beside the pins.
estimate_parasitics -placement
buffer_ports -buffer_cell $repair_buffer
source flow/top/scan_enable_tree.tcl
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Give the bank read nets their own repeaters
# The clock tree builder skews registers for the paths that it finds short, and with the bank reads
# still on the length repair's repeaters it spread the top's flops over 80 ps.
source flow/top/bank_read_repeaters.tcl

# Repair setup on the legal placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

# Save
write_db $results/placed.odb
write_def $results/placed.def
write_verilog $results/placed.v

# Report timing at the slow corner
estimate_parasitics -placement
set reports $results/reports
file mkdir $reports
report_worst_slack -max -digits 1 > $reports/placed_summary.txt
report_wns -digits 1 >> $reports/placed_summary.txt
report_tns -digits 1 >> $reports/placed_summary.txt
report_design_area >> $reports/placed_summary.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/placed_setup.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $reports/placed_setup.txt
check_setup -verbose > $reports/placed_check_setup.txt
tee -quiet -file $reports/placed_paths.txt {source flow/top/paths.tcl}
