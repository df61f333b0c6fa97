# Timing view edits

# Read and write a whole view file
proc read_view {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc write_view {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# Give a hard block's view the area of its outline
# The model's area is the sum of the cells inside, about half the outline, and the chip counts a hard block by its outline.
proc set_outline_area {file} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set microns [$block getDbUnitsPerMicron]
    set die_area [expr {double([$die dx]) * [$die dy] / $microns / $microns}]
    set text [read_view $file]
    if {![regsub -line {^(\s*area : )[0-9.]+;} $text "\\1[format %.3f $die_area];" text]} {
        error "no area in $file"
    }
    write_view $file $text
    puts "Views: area of [file rootname [file tail $file]] set to the outline's [format %.3f $die_area] um2"
}
