# Tanana-XFR top level: the specification's limits
kind = "block"
kit = "asap7"

# planned size of the top's own logic: twice the estimate of 16,000 cells
cells = 32000

[limits]
# share of the 3% static drop per rail; each partition has the other 0.5%
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 6.0

# core clock, 1.19 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.840
uncertainty_ns = [0.008, 0.025]

# fabric clock, 600 MHz, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 1.6667
uncertainty_ns = [0.008, 0.025]

# scan shift, 100 MHz on both clocks
[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# microengine ports
[[timing.port]]
name = ["me0_*", "me1_*", "me2_*", "me3_*"]
modes = ["func"]
input_ns = [0.0, 0.336]
output_ns = [0.0, 0.336]

# ingress and egress
[[timing.port]]
name = ["ingress_*", "egress_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# AHB-Lite, on hclk
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 0.833]
output_ns = [0.0, 0.833]

# every port in scan shift: 40% of the 10 ns tester cycle
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads outside the cluster, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained rate: one minimum-size packet per 8 cycles (workload run)
[[goal]]
figure = "bench_packet_interval_cycles"
max = 8.0

# uncontended 64-byte read, command to wake bit, worst alignment
[[goal]]
figure = "bench_max_read_latency_cycles"
max = 14

# outline at RTL freeze: two partitions at 56% utilization side by side with a channel of at most 8 um, over the
# bank spine; 371.52 x 185.76 um (69,013.6 um2), held for die cost
[[goal]]
figure = "die_area_um2"
max = 69100
