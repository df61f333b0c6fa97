# Partition against the budgets measured on the final top
# make budget-check runs the slack check alone with this configuration. Its variables name the layouts and the
# measured files, and the partition's own constraints read the measured budgets in place of the committed ones.
include = ["signoff/xfr_partition.limits.toml", "$budgets/xfr_partition.ports.toml"]
design = "designs/xfr_partition.json"

[vars]
partition = "build/partition"
budgets = "build/budget_check"
budget_sdc = "build/budget_check/xfr_partition_budgets.sdc"

[files]
synth = "$partition/synth/xfr_partition.v"
def = "$partition/final.def"

# measured_budget_file lets a budgets file under test start from the measured one
[[mode]]
name = "func"
sdc = ["constraints/xfr_partition.sdc"]
vars = { mode = "func", budget_file = "$budget_sdc", measured_budget_file = "$budgets/xfr_partition_budgets.sdc" }

[[mode]]
name = "shift"
sdc = ["constraints/xfr_partition.sdc"]
vars = { mode = "shift", budget_file = "$budget_sdc", measured_budget_file = "$budgets/xfr_partition_budgets.sdc" }

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# the top's banks, for the bench that tests the partition where it stands
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]
