# Routed top views

set corner $::env(CORNER)
source flow/libraries.tcl
set results $::env(RESULTS)

# Read the partition's view of this corner
# PARTITION_VIEWS may name another folder of views.
set partition_views build/partition/views
if {[info exists ::env(PARTITION_VIEWS)]} {
    set partition_views $::env(PARTITION_VIEWS)
}
read_liberty $partition_views/xfr_partition_$corner.lib
read_db $results/final.odb

# Read the constraints of the built tree without port drivers
# A driver on the clock port would be counted into every arc of the view.
set mode func
set port_drivers 0
set clock_tree_built 1
read_sdc constraints/tanana_xfr.sdc

# Time the extracted wires
read_spef $results/final.spef

# Write this corner's timing view, and the layout view once
set views $results/views
file mkdir $views
write_timing_model -library_name tanana_xfr_$corner $views/tanana_xfr_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/tanana_xfr.lef
}
