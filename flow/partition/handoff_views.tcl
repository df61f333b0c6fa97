# Partition views for the chip and the top's sign-off

set corner $::env(CORNER)
source flow/libraries.tcl
source flow/view_edits.tcl
set results $::env(RESULTS)
read_db $results/final.odb

# Read the constraints of the built tree without port drivers, and with scan_en left free
# A driver on the clock port would be counted into every arc of the view. With scan_en free, one view
# serves both modes: the scan paths keep their arcs, scan_en gets its own, and the functional arcs are
# those of func, since an arc does not depend on the period.
set mode func
set port_drivers 0
set clock_tree_built 1
set scan_enable_free 1
read_sdc constraints/xfr_partition.sdc

# Time the extracted wires
read_spef $results/final.spef

# Write this corner's timing view with the outline's area, and the layout view once
set views $results/handoff_views
file mkdir $views
set view_file $views/xfr_partition_$corner.lib
write_timing_model -library_name xfr_partition_$corner $view_file
set_outline_area $view_file
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/xfr_partition.lef
}
