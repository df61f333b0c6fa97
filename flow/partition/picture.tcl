# Partition layout picture

source flow/settings.tcl
set results $::env(RESULTS)

# Read the layout of the stage named, the placed one unless named
set stage placed
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $results/$stage.def

# Draw cells, macros, pins and wires, with the supply nets hidden
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Save the whole die
# The area is given because a window that was never shown has no size.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set width 1800
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -area $area -width $width [file normalize $results/reports/$stage.png]
exit
