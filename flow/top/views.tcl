# Routed top views

set corner $::env(CORNER)
source flow/libraries.tcl
source flow/top/settings.tcl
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

# Give the cell the die's area
# The model's area is the sum of the cells inside, about half the die, and the chip counts a hard block by its outline.
set block [ord::get_db_block]
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
set die_area [expr {double([$die dx]) * [$die dy] / $microns / $microns}]
set view_file $views/tanana_xfr_$corner.lib
set channel [open $view_file]
set view_text [read $channel]
close $channel
if {![regsub -line {^(\s*area : )[0-9.]+;} $view_text "\\1[format %.3f $die_area];" view_text]} {
    error "no area in $view_file"
}
set channel [open $view_file w]
puts -nonewline $channel $view_text
close $channel
unset view_text
puts "Views: area of tanana_xfr_$corner set to the die's [format %.3f $die_area] um2"

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/tanana_xfr.lef

    # Keep the supply pins to the bump layer
    # The abstract also makes a pin of every rail and strap end that touches the die edge, 40 nm
    # slivers on M1, M2, M6 and M8 that the chip must not connect to. The obstructions cover them.
    set supply_layer [lindex $top_supply_layers end]
    set channel [open $views/tanana_xfr.lef]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept {}
    set supply_pin 0
    set layer ""
    set dropped 0
    foreach line $lines {
        if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line]} {
            set supply_pin 1
        } elseif {$supply_pin && [regexp {^\s*END (VDD|VSS)\s*$} $line]} {
            set supply_pin 0
        }
        if {$supply_pin && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            if {$layer ne $supply_layer} {
                continue
            }
        } elseif {$supply_pin && [regexp {^\s*RECT } $line] && $layer ne $supply_layer} {
            incr dropped
            continue
        }
        lappend kept $line
    }
    set channel [open $views/tanana_xfr.lef w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
    puts "Views: $dropped supply pin shapes off $supply_layer left to the obstructions"
}
