include = ["signoff/xfr_partition.limits.toml", "signoff/xfr_partition.ports.toml"]
design = "designs/xfr_partition.json"

[files]
synth = "build/partition/synth/xfr_partition.v"
def = "build/partition/final.def"
gds = "build/partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xfr_partition.sdc"]
vars = { mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/xfr_partition.sdc"]
vars = { mode = "shift" }

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# the top's banks, for the bench that tests the partition where it stands
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

# every port in scan shift: 40% of the 10 ns tester cycle, as at the top
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# the clock port, whose driver stays out of the timing views
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

# ports that no path of the top reaches in functional mode keep their first estimates;
# every other port's driver or load and budget are in signoff/xfr_partition.ports.toml
[[timing.port]]
name = ["pull_tag*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.163]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.198]

[[timing.port]]
name = ["push_tag*"]
modes = ["func"]
input_ns = [0.0, 0.135]

# push tag, read only by an assertion
[[allow]]
what = "unread_input"
names = ["push_tag"]
reason = "the top sends a partition's push beats in command order, so the partition takes each beat's transfer from its own queue of sent reads; push_tag is checked against that queue by an assertion in simulation only"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"
