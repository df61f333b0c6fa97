# Buffer and power reports of the routed top

BUFFER_DATABASE ?= $(TOP)/final.odb
BUFFER_NETLIST ?= $(TOP_NETLIST)
BUFFER_PLACED_NETLIST ?= $(TOP)/placed.v
BUFFER_REPORT ?= $(TOP)/reports/buffers.txt
BUFFER_CLASSES ?= $(dir $(BUFFER_REPORT))cell_classes.tsv
BUFFER_LOG := $(TOP)/logs/buffer_report.log

.PHONY: buffer-report power-report

# Class the top's inserted buffers and inverters by what they serve
# The target reads what the flow left and never builds it, so a missing database fails the report.
buffer-report: private THREADS := 2
buffer-report:
	@mkdir -p $(dir $(BUFFER_LOG))
	@echo "buffer_report.tcl on $(BUFFER_DATABASE)"
	BUFFER_DATABASE=$(BUFFER_DATABASE) BUFFER_NETLIST=$(BUFFER_NETLIST) BUFFER_PLACED_NETLIST=$(BUFFER_PLACED_NETLIST) \
		BUFFER_REPORT=$(BUFFER_REPORT) BUFFER_CLASSES=$(BUFFER_CLASSES) $(LAYOUT) scripts/buffer_report.tcl > $(BUFFER_LOG) 2>&1 \
		|| (tail -n 3 $(BUFFER_LOG); exit 1)
	@$(STAGE_LOG_CHECK) $(BUFFER_LOG)
	@grep '^Buffer report:' $(BUFFER_LOG)
	@test -s $(BUFFER_REPORT)
	@test -s $(BUFFER_CLASSES)

# Share the top's own power at TT among the classes of its cells
# The power table and report are those of the last sign-off run, which the target never starts.
POWER_INSTANCES ?= $(BUILD)/signoff/tanana_xfr/power/instances.tsv
POWER_SIGNOFF_REPORT ?= $(BUILD)/signoff/tanana_xfr/report.json
POWER_LIMITS ?= signoff/tanana_xfr.limits.toml
POWER_REPORT ?= $(dir $(BUFFER_REPORT))power_classes.txt

power-report: buffer-report
	@rm -f $(POWER_REPORT)
	python3 scripts/power_by_class.py --classes $(BUFFER_CLASSES) --instances $(POWER_INSTANCES) \
		--report $(POWER_SIGNOFF_REPORT) --limits $(POWER_LIMITS) --out $(POWER_REPORT)
