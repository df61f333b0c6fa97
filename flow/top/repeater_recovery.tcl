# Top repeater recovery

# The length repair spaces repeaters at the distance that is fastest for a small buffer, about 50 um
# on M5 and M6, whether or not the path needs the time. A net of 250 um on M6 loses at most about 70 ps
# of wire delay without them (half of r c L squared, 11.9 ohm and 0.176 fF a micron), so the repeaters
# of a net with few loads whose every path keeps more than the recovery slack are taken out, and setup
# repair then buffers again only what misses. Nets with many loads keep their trees, which serve slew
# and load more than length.
set block [ord::get_db_block]

# Count the loads below an inserted cell that are not inserted cells themselves
proc real_loads {inst} {
    set count 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[regexp $::recovery_names [$load getName]]} {
            incr count [real_loads $load]
        } else {
            incr count
        }
    }
    return $count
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
        if {$driver eq "" || ![regexp $::recovery_names [$driver getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Collect the repeaters of each original net with their worst setup slack
set recovery_names {^(max_length|rebuffer|load_slew)[0-9]+$}
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp $recovery_names [$inst getName]] || [$inst isDoNotTouch]} continue
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set slack [get_property [get_pins "[$inst getName]/Y"] slack_max]
    dict lappend groups [[repeater_root $inst] getName] [list [$inst getName] $slack]
}

# Count the real loads of each group's net
set group_loads [dict create]
dict for {net entries} $groups {
    set count 0
    foreach iterm [[$block findNet $net] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[regexp $recovery_names [$load getName]]} {
            incr count [real_loads $load]
        } else {
            incr count
        }
    }
    dict set group_loads $net $count
}

# Remove the repeaters of the nets with slack to spare
set removed {}
set kept 0
dict for {net entries} $groups {
    set worst [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
    if {$worst > $recovery_slack && [dict get $group_loads $net] <= $recovery_loads} {
        lappend removed {*}[lmap entry $entries {lindex $entry 0}]
    } else {
        incr kept [llength $entries]
    }
}
if {[llength $removed]} {
    remove_buffers [get_cells $removed]
}
puts "Repeater recovery: [llength $removed] repeaters removed from nets with more than $recovery_slack ps, $kept kept"
