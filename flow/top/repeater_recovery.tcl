# Top repeater recovery

# The length repair spaces repeaters at the distance that is fastest for a small buffer, about 50 um
# on M5 and M6, whether or not the path needs the time. A net of 250 um on M6 loses at most about 70 ps
# of wire delay without them (half of r c L squared, 11.9 ohm and 0.176 fF a micron), so the repeaters
# of a net with few loads whose every path keeps more than the recovery slack are taken out, and setup
# repair then buffers again only what misses. Nets with many loads keep their trees, which serve slew
# and load more than length, and so do a net that would break a slew or load limit without them and a
# net that joins a port.
set block [ord::get_db_block]
set recovery_names {^(max_length|rebuffer|load_slew)[0-9]+$}

proc is_repeater {inst} {
    expr {[regexp $::recovery_names [$inst getName]] && ![$inst isDoNotTouch] && [regexp {^BUF} [[$inst getMaster] getName]]}
}

# List the pins below an inserted cell that are not on inserted cells themselves
proc real_load_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[is_repeater $load]} {
            lappend pins {*}[real_load_pins [[$load findITerm Y] getNet]]
        } else {
            lappend pins "[$load getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return $pins
}

# Find the real driver's net of an inserted cell, through the inserted cells above it
proc repeater_root {inst} {
    set net [[$inst findITerm A] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_repeater $driver]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Collect the repeaters of each original net with their worst setup slack
set groups [dict create]
foreach inst [$block getInsts] {
    if {![is_repeater $inst]} continue
    set slack [get_property [get_pins "[$inst getName]/Y"] slack_max]
    dict lappend groups [[repeater_root $inst] getName] [list [$inst getName] $slack]
}

# Choose the nets with few loads and slack to spare
set candidates [dict create]
set candidate_loads [dict create]
set pin_group [dict create]
dict for {net entries} $groups {
    set root [$block findNet $net]
    set pins [real_load_pins $root]
    set worst [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
    if {$worst <= $recovery_slack || [llength $pins] > $recovery_loads} continue

    # Leave the buffers next to a port, which sign-off asks for at every port
    if {[llength [$root getBTerms]] || [llength [lsearch -all -inline -not -glob $pins */*]]} continue
    dict set candidates $net [lmap entry $entries {lindex $entry 0}]
    dict set candidate_loads $net $pins
    foreach pin $pins {
        dict set pin_group $pin $net
    }
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set pin_group "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $net
        }
    }
}

# Try them all out, and keep the repeaters of the nets that would break a limit or miss setup
# The trial holds slews to the recovery limit, well under the cells' own, because a routed net may run
# longer than its estimate. A net whose loads would keep less than the kept slack holds its repeaters
# too: without that, one request register's net fell to -323 ps, and repair then resized 12,000 cells at once.
begin_trial
remove_buffers [get_cells [concat {*}[dict values $candidates]]]
set_max_transition $recovery_slew [current_design]
estimate_parasitics -placement
with_output_to_variable limit_text { report_check_types -max_slew -max_capacitance -violators -no_line_splits }
set breaking [dict create]
set missing 0
dict for {net pins} $candidate_loads {
    foreach pin $pins {
        set load [get_pins -quiet $pin]
        if {[llength $load] != 1} {
            error "repeater recovery: no single pin is named $pin"
        }
        set slack [get_property $load slack_max]
        if {[string is double -strict $slack] && $slack < $recovery_kept_slack} {
            dict set breaking $net 1
            incr missing
            break
        }
    }
}
end_trial -undo
foreach line [split $limit_text "\n"] {
    set pin [string map {\\ {}} [lindex $line 0]]
    if {[dict exists $pin_group $pin]} {
        dict set breaking [dict get $pin_group $pin] 1
    }
}

# Remove the repeaters of the nets that keep within their limits
set removed {}
dict for {net names} $candidates {
    if {![dict exists $breaking $net]} {
        lappend removed {*}$names
    }
}
if {[llength $removed]} {
    remove_buffers [get_cells $removed]
}
puts "Repeater recovery: [llength $removed] repeaters removed from [expr {[dict size $candidates] - [dict size $breaking]}]\
    nets with more than $recovery_slack ps, [dict size $breaking] nets kept for their slew, load or setup ($missing for setup)"
