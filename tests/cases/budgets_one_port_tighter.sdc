# Measured budgets with one input 200 ps tighter

# Read every measured figure, then move me_cmd_valid's largest input delay 200 ps later
source $::measured_budget_file
if {$::budget_section eq "delays"} {
    set channel [open $::measured_budget_file]
    set text [read $channel]
    close $channel
    if {![regexp {set_input_delay \{\*\}\$outside -max ([-0-9.]+) \[get_ports \{me_cmd_valid\}\]} $text -> budget]} {
        error "no largest input delay of me_cmd_valid in $::measured_budget_file"
    }
    set_input_delay {*}$outside -max [expr {$budget + 200}] [get_ports me_cmd_valid]
}
