# Top flow settings

# Layers
set top_signal_layers M1-M7
set top_clock_layers M4-M7
set top_supply_layers {M8 M9}

# Floorplan
set most_partition_channel 8.0
set edge_strip_rows 8

# Scan chains by clock
set top_chain_counts {clk 8 hclk 1}

# Repairs
# Clock cells stay on the clock networks. Timing repair chose CKINVDCx20 as a data repeater for its
# drive, but it loads its driver with 11 fF and takes 0.55 um2, twice a BUFx12f, so each such stage
# costs more area and power than the buffers that serve data.
set layout_dont_use [concat $layout_dont_use {CKINV*_ASAP7*}]

# Wire estimates
# Signal wires are priced on M6 and M5, the layers that the long buses take across the hub and over
# the banks, in place of the platform's blend of the lower layers. The length repair spaces its
# repeaters by that price, about 55 um on M6 against 30 um on the blend. On the routed top of release
# 1.1, this estimate read the endpoints with over 150 ps of extracted setup slack 4 ps better than
# extraction at the median, but a bank read net without repeaters 252 ps better, so the bank read
# nets take repeaters of their own at placement. Priced at what extraction gives nets of
# 100 um and more (25.4 ohm and 0.238 fF a micron), the bulk of the paths read 30 ps worse than
# extraction, and the top took 22,800 inserted cells and 8,200 um2.
set signal_estimate_layers {M6 M5}

# Repeater recovery after the clock tree
# Repeaters come out of nets of at most eight loads whose paths keep 100 ps of setup slack. A net of
# 270 um on M6 gains at most 76 ps from its repeaters, so such a net stays within its slack without them.
set recovery_slack 100.0
set recovery_loads 8

# A net keeps its repeaters where, without them, a pin's estimated slew would pass 120 ps, about half
# of the banks' 227 ps limit, since routing may run a net on lower layers than the estimate prices.
# Without this limit, a net into a bank's write data pin reached 645 ps routed. At 150 ps, routed
# slews reached 271 ps and setup missed by 113 ps before the ECO, which then added 8,273 buffers.
set recovery_slew 120.0

# A net keeps its repeaters where, without them, a load would keep less than 20 ps of setup slack, so
# that setup repair, which aims at 10 ps, does not have to buffer it again.
set recovery_kept_slack 20.0
