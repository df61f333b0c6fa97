include = ["signoff/tanana_xfr.limits.toml", "signoff/tanana_xfr.bumps.toml"]
design = "designs/tanana_xfr.json"
# The top holds four partitions and 26,000 cells of its own, so its tools get three times the time.
patience = 3

# Partition views, those handed off, which time both modes and give the outline's area
# CI routes no partition, so its early run gives -D partition_views=build/partition, the placed abstract.
[vars]
partition_views = "build/partition/handoff_views"

[files]
synth = "build/top/synth/tanana_xfr.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tanana_xfr.sdc"]
vars = { mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/tanana_xfr.sdc"]
vars = { mode = "shift" }

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "xfr_partition"
lef = "$partition_views/xfr_partition.lef"
gds = "build/partition/final.gds"
lib = { slow = "$partition_views/xfr_partition_SS.lib", typical = "$partition_views/xfr_partition_TT.lib", fast = "$partition_views/xfr_partition_FF.lib" }

# scan ports in functional mode: the tester's pins, held to the ingress budget
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# AHB-Lite transfer kind
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, as the interface specification states, so only htrans[1] is read"

# Resets, synchronized in each domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage", "u_core_flag_sync.first_stage", "u_core_flag_sync.second_stage"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through a two-flop synchronizer on clk, and once more on hclk for the register block's core-reset flag"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset_sync.first_stage", "u_fabric_reset_sync.second_stage"]
modes = ["func"]
reason = "the fabric reset is asserted asynchronously and released through a two-flop synchronizer on hclk"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_registers.state_q", "u_ahb_registers.hreadyout_q", "u_ahb_registers.hresp_q", "u_ahb_registers.phase_valid_q", "u_ahb_registers.phase_fault_q", "u_ahb_registers.phase_write_q", "u_ahb_registers.phase_word_q", "u_ahb_registers.core_operation_q"]
modes = ["func"]
reason = "the AHB-Lite port registers take the fabric reset as a synchronous reset, so that they register an address phase from the first hclk edge after its release; AHB-Lite masters drive IDLE in reset, so an edge inside the release's setup or hold window registers no transfer whether or not these registers see the reset, and the rest of the register block is reset through the synchronizer"

# Register access handshake between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_registers.access_request", "u_ahb_registers.count_enable_q", "u_register_access.access_acknowledge"]
reason = "the request and acknowledge of the indirect-access handshake and the counter enable are level signals, each taken through a two-flop synchronizer in the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_registers.access_operation", "u_ahb_registers.access_address", "u_ahb_registers.access_data"]
to = ["u_register_access.operation_q", "u_register_access.address_q", "u_register_access.data_q"]
reason = "held by the register block from the request until the acknowledge, and captured on clk when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_register_access.response_data", "u_register_access.snapshot_data"]
to = ["u_ahb_registers.g_buffer_data[*].data_q", "u_ahb_registers.counter_value_q"]
reason = "held by the core side from its acknowledge until the next request, and captured on hclk when the synchronized acknowledge arrives"
