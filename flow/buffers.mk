# Buffer report of the routed top

BUFFER_DATABASE ?= $(TOP)/final.odb
BUFFER_NETLIST ?= $(TOP_NETLIST)
BUFFER_PLACED_NETLIST ?= $(TOP)/placed.v
BUFFER_REPORT ?= $(TOP)/reports/buffers.txt
BUFFER_LOG := $(TOP)/logs/buffer_report.log

.PHONY: buffer-report

# Class the top's inserted buffers and inverters by what they serve
# The target reads what the flow left and never builds it, so a missing database fails the report.
buffer-report: private THREADS := 2
buffer-report:
	@mkdir -p $(dir $(BUFFER_LOG))
	@echo "buffer_report.tcl on $(BUFFER_DATABASE)"
	BUFFER_DATABASE=$(BUFFER_DATABASE) BUFFER_NETLIST=$(BUFFER_NETLIST) BUFFER_PLACED_NETLIST=$(BUFFER_PLACED_NETLIST) \
		BUFFER_REPORT=$(BUFFER_REPORT) $(LAYOUT) scripts/buffer_report.tcl > $(BUFFER_LOG) 2>&1 \
		|| (tail -n 3 $(BUFFER_LOG); exit 1)
	@$(STAGE_LOG_CHECK) $(BUFFER_LOG)
	@grep '^Buffer report:' $(BUFFER_LOG)
	@test -s $(BUFFER_REPORT)
