# Top layout picture

source flow/settings.tcl
set results $::env(RESULTS)
set partition_views build/partition/views
if {[info exists ::env(PARTITION_VIEWS)]} {
    set partition_views $::env(PARTITION_VIEWS)
}

# Read the placed layout, or the one that STAGE names
set stage placed
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $partition_views/xfr_partition.lef]] {
    read_lef $lef
}
read_def $results/$stage.def

# Draw cells, macros and regions, with the supply nets hidden
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Regions" visible true

# Save the whole die
# The area is given because a window that was never shown has no size.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
file mkdir $results/reports
set width 1800
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -area $area -width $width [file normalize $results/reports/$stage.png]
exit
