# Tanana-XFR partition: the specification's limits
kind = "block"
kit = "asap7"

# planned size: twice the estimate of 24,000 cells
cells = 48000

[limits]
# share of the 3% static drop per rail; the top has the other 2.5%
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0

# core clock, 1.19 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.840
uncertainty_ns = [0.008, 0.025]

# scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# outline at RTL freeze: 56% utilization at the floorplan (7,568.97 um2)
[[goal]]
figure = "die_area_um2"
max = 7600
