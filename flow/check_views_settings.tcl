# Hand-off view check settings

# Inputs that the block does not read, each with its reason
# Such an input has no arc in the timing view. Brackets in a name are literal, and * matches any text.
set unread_inputs {
    xfr_partition {
        push_tag[*] "The top sends each partition its push beats in command order, so the partition takes a beat's transfer from its own queue of sent reads. The tag is compared with that queue by a simulation assertion only."
    }
    tanana_xfr {
        ahb_htrans[0] "NONSEQ and SEQ transfers are served alike, as the interface specification states, so only htrans[1] is read."
    }
}

# Slack that the views may read above sign-off's at a port, in ps
# The views are written by the layout's own timer from its own extraction, and sign-off extracts and times afresh.
# On the release 1.1 layouts the views read up to 14.8 ps more hold slack than sign-off (scan_out[9] in shift at SS)
# and up to 7.5 ps more setup slack, so a larger excess is taken as a fault of the views.
set view_slack_allowance 15.0
