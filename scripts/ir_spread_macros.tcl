# Window macro spans of the partition

read_db $::env(IR_PARTITION_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write the die and each window macro's box, in microns
set spans [open $::env(IR_MACROS) w]
set die [$block getDieArea]
puts $spans [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    puts $spans [format "macro %s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    incr count
}
close $spans
puts "IR spread: $count window macros in the partition"
