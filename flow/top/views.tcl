# Routed top views

set corner $::env(CORNER)
source flow/libraries.tcl
source flow/top/settings.tcl
source flow/view_edits.tcl
set results $::env(RESULTS)

# Read the partition's hand-off view of this corner
# PARTITION_VIEWS may name another folder of views.
set partition_views build/partition/handoff_views
if {[info exists ::env(PARTITION_VIEWS)]} {
    set partition_views $::env(PARTITION_VIEWS)
}
read_liberty $partition_views/xfr_partition_$corner.lib
read_db $results/final.odb

# Read the constraints of the built tree without port drivers, and with scan_en left free
# A driver on the clock port would be counted into every arc of the view. With scan_en free, one view
# serves both modes: the scan paths keep their arcs, scan_en gets its own, and the functional arcs are
# those of func, since an arc does not depend on the period.
# The extracted wires are read first, since the register nearest the mean clock arrival is chosen as the
# constraints are read.
read_spef $results/final.spef
set mode func
set port_drivers 0
set clock_tree_built 1
set scan_enable_free 1
read_sdc constraints/tanana_xfr.sdc

# Write this corner's timing view with the die's area
set views $results/views
file mkdir $views
set view_file $views/tanana_xfr_$corner.lib
write_timing_model -library_name tanana_xfr_$corner $view_file
set_outline_area $view_file

# Write a second model with the synchronizers' clear arcs timed
# The reset-to-output arcs are taken from it into the view. The view itself is written without them,
# so that its clocked arcs do not run through a synchronizer's asynchronous clear.
set sta_preset_clear_arcs_enabled 1
write_timing_model -library_name tanana_xfr_$corner $results/reset_model_$corner.lib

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
