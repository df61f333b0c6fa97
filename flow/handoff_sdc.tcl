# Hand-off constraints

set level $::env(LEVEL)
set mode $::env(MODE)
set results $::env(RESULTS)
set design [dict get {partition xfr_partition top tanana_xfr} $level]
source flow/$level/corners.tcl
read_db $results/final.odb

# Read the extracted wires into both corners
foreach corner {SS FF} {
    read_spef -corner $corner $results/final.spef
}

# Evaluate this mode's constraints on the built tree
# The wires are read first, because the port budgets count from the register nearest the mean clock
# arrival at both corners, and that register is chosen on the routed tree.
set clock_tree_built 1
read_sdc constraints/$design.sdc

# Write them as plain commands
set sdc_file $::env(SDC_FILE)
write_sdc -digits 6 $sdc_file

# Drop the slow library's name from the port drivers, so that every corner finds the cell in its own library
set channel [open $sdc_file]
set text [read $channel]
close $channel
regsub -all -- {-library \S+ (-lib_cell)} $text {\1} text
set channel [open $sdc_file w]
puts -nonewline $channel $text
close $channel
