# Checks of the targets that sign-off does not measure

CHECKS := $(BUILD)/checks
CHECK_TARGETS := check-cells-partition check-cells-top scan-sim-partition scan-sim-top reset-sim ir-spread

# Take the routed netlist of a level where it is not older than the placed one
newest_netlist = $(shell if [ -e $(1)/final.v ] && [ ! $(1)/placed.v -nt $(1)/final.v ]; then echo $(1)/final.v; else echo $(1)/placed.v; fi)
CHECK_PARTITION_NETLIST ?= $(call newest_netlist,$(PARTITION))
CHECK_TOP_NETLIST ?= $(call newest_netlist,$(TOP))

.PHONY: checks $(CHECK_TARGETS)

# These targets read the netlists that the flow left and never build them, so a missing netlist fails its check.
check-cells-partition:
	python3 scripts/check_cells.py --level partition --netlist $(CHECK_PARTITION_NETLIST)

check-cells-top:
	python3 scripts/check_cells.py --level top --netlist $(CHECK_TOP_NETLIST) --partition-netlist $(CHECK_PARTITION_NETLIST)

scan-sim-partition:
	python3 scripts/scan_shift_sim.py --level partition --netlist $(CHECK_PARTITION_NETLIST) \
		--folder $(CHECKS)/scan_partition --jobs $(THREADS)

scan-sim-top:
	python3 scripts/scan_shift_sim.py --level top --netlist $(CHECK_TOP_NETLIST) \
		--partition-netlist $(CHECK_PARTITION_NETLIST) --folder $(CHECKS)/scan_top --jobs $(THREADS)

reset-sim:
	SIMULATE="$(SIMULATE)" python3 scripts/reset_sim.py --folder $(CHECKS)/reset

# Top static drop with each partition's current spread over its supply pins, beside sign-off's own
IR_SPREAD ?= $(CHECKS)/ir_spread
IR_SPREAD_TOP ?= $(TOP)/final.odb
IR_SPREAD_PARTITION ?= $(PARTITION)/final.odb
IR_SPREAD_BUMPS ?= signoff/tanana_xfr.bumps.toml
IR_SPREAD_PARTITION_REPORT ?= $(BUILD)/signoff/xfr_partition/report.json
IR_SPREAD_TOP_REPORT ?= $(BUILD)/signoff/tanana_xfr/report.json

# One partition at its full rate, for example IR_SPREAD_FULL_RATE=u_partition_3
IR_SPREAD_FULL_RATE ?=
IR_SPREAD_FULL_RATE_RATIO ?= 2

ir-spread:
	LAYOUT="$(LAYOUT)" python3 scripts/ir_spread.py --top $(IR_SPREAD_TOP) --partition $(IR_SPREAD_PARTITION) \
		--bumps $(IR_SPREAD_BUMPS) --partition-report $(IR_SPREAD_PARTITION_REPORT) --top-report $(IR_SPREAD_TOP_REPORT) \
		--folder $(IR_SPREAD) \
		$(if $(IR_SPREAD_FULL_RATE),--full-rate $(IR_SPREAD_FULL_RATE) --full-rate-ratio $(IR_SPREAD_FULL_RATE_RATIO))

# Run every check, one after another, and fail at the end if any failed
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
		echo "=== $$target"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed"
