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
