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
