# View check settings of the small block

# Inputs that the block does not read, each with its reason
set unread_inputs {
    view_block {
        spare "The small block's spare input reaches no logic, so that the check shows an allowed port."
    }
}
