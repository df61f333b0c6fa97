# Top floorplan picture

source flow/settings.tcl
set results $::env(RESULTS)
set partition_views build/partition/views
if {[info exists ::env(PARTITION_VIEWS)]} {
    set partition_views $::env(PARTITION_VIEWS)
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $partition_views/xfr_partition.lef]] {
    read_lef $lef
}
read_def $results/placed.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hide the wires, and keep cells, macros and regions
foreach control {"Nets/Power" "Nets/Ground" "Nets/Signal" "Nets/Clock" "Misc/Instances/Pins"} {
    gui::set_display_controls $control visible false
}
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Instances/Names" visible false

# Colour the cells of each region by its kind
set kinds {push_station 0 push_select 1 west_end 2 east_end 3 spine_centre 4 west_column 5}
foreach group [$block getGroups] {
    set kind [regsub {_\d+$} [$group getName] {}]
    if {![dict exists $kinds $kind]} continue
    foreach inst [$group getInsts] {
        gui::highlight_inst [$inst getName] [dict get $kinds $kind]
    }
}

# Label each region at its centre
proc box_centre {box} {
    global dbu
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set titles {west_column "ingr." west_end "egress" east_end "regs" spine_centre "sequencers, arbiters, pull buffers"}
foreach region [$block getRegions] {
    set name [$region getName]
    set box [lindex [$region getBoundaries] 0]
    lassign [box_centre $box] x y
    if {[dict exists $titles $name]} {
        set text [dict get $titles $name]
    } elseif {[regexp {^push_station_(\d)$} $name -> partition]} {
        set text "station $partition"
    } elseif {[regexp {^push_select_(\d)$} $name -> partition]} {
        set text "mux $partition"
    } else {
        set text $name
    }
    gui::add_label $x $y $text "center" "white" 12
}

# Label the partitions, banks and edge strips
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    lassign [box_centre [$inst getBBox]] x y
    if {$master eq "xfr_partition"} {
        gui::add_label $x $y "[$inst getName] ([$inst getOrient])" "center" "black" 20
    } elseif {$master eq "fakeram_256x128"} {
        regexp {g_bank\\?\[(\d)\\?\]} [$inst getName] -> bank
        gui::add_label $x [expr {$y + 6}] "bank $bank" "center" "black" 11
        gui::add_label $x [expr {$y - 6}] [$inst getOrient] "center" "black" 11
    }
}
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
gui::add_label [expr {$die_width / 2}] 1.0 "south port strip" "center" "yellow" 9
gui::add_label [expr {$die_width / 2}] [expr {$die_height - 1.0}] "north port strip" "center" "yellow" 9

# Save the whole die
set area [list 0 0 $die_width $die_height]
file mkdir $results/reports
save_image -area $area -width 1800 [file normalize $results/reports/floorplan.png]
exit
