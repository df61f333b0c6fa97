# Tanana-XFR build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

include tools/tools.mk

BUILD := build
RTL := $(sort $(wildcard rtl/*.sv))
PARTITION_RTL := $(addprefix rtl/,xfr_partition.sv xfr_command_input.sv xfr_outstanding_table.sv xfr_push_aligner.sv \
	xfr_pull_aligner.sv xfr_window_ram.sv xfr_window_access.sv xfr_access_queue.sv xfr_operand_file.sv \
	xfr_signal_map.sv xfr_clock_gate.sv)
SETTINGS := flow/settings.tcl flow/libraries.tcl

# Rewrite a stamp only when the sha256 of its prerequisites changes, so that later stages run again only on new content
# The paths are taken from the checkout's root, so that a build folder moved to another checkout keeps its stamps.
define stamp
@mkdir -p $(dir $@)
@sha256sum $(patsubst $(CURDIR)/%,%,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# Run a layout stage script, with its log beside its results
define run_stage
@mkdir -p $(dir $@)logs
@echo "$(notdir $(1)) for $(2)"
RESULTS=$(dir $@) $(LAYOUT) $(1) > $(dir $@)logs/$(basename $(notdir $(1))).log 2>&1
@$(STAGE_LOG_CHECK) $(dir $@)logs/$(basename $(notdir $(1))).log
endef

.PHONY: all synth-partition floorplan-partition scan-partition place-partition abstract-partition \
	picture-partition synth-top test signoff model clean-partition clean-top

# Build both levels to GDS and write the hand-off views
all: handoff

# Partition

PARTITION := $(BUILD)/partition
PARTITION_NETLIST := $(PARTITION)/synth/xfr_partition.v

$(PARTITION)/stamps/synth: $(PARTITION_RTL) tools/synth.tcl constraints/xfr_partition.sdc $(SETTINGS)
	$(stamp)

$(PARTITION_NETLIST): $(PARTITION)/stamps/synth
	@mkdir -p $(dir $@)
	@echo "synthesis of xfr_partition"
	$(SYNTHESIZE) xfr_partition $(dir $@) rtl > $(dir $@)synth.log 2>&1
	@cat $(dir $@)counts.txt

$(PARTITION)/stamps/floorplan: $(PARTITION_NETLIST) flow/partition/floorplan.tcl flow/partition/pins.tcl flow/partition/pdn.tcl \
		constraints/xfr_partition.sdc $(SETTINGS)
	$(stamp)

$(PARTITION)/floorplan.odb: $(PARTITION)/stamps/floorplan
	$(call run_stage,flow/partition/floorplan.tcl,xfr_partition)
	@grep '^Floorplan:' $(dir $@)logs/floorplan.log

$(PARTITION)/stamps/scan: $(PARTITION)/floorplan.odb flow/partition/scan_swap.tcl $(SETTINGS)
	$(stamp)

$(PARTITION)/scan.odb: $(PARTITION)/stamps/scan
	$(call run_stage,flow/partition/scan_swap.tcl,xfr_partition)
	@grep '^Scan swap:' $(dir $@)logs/scan_swap.log

$(PARTITION)/stamps/place: $(PARTITION)/scan.odb flow/partition/place.tcl flow/partition/scan_stitch.tcl \
		constraints/xfr_partition.sdc $(SETTINGS)
	$(stamp)

$(PARTITION)/placed.odb $(PARTITION)/placed.def &: $(PARTITION)/stamps/place
	$(call run_stage,flow/partition/place.tcl,xfr_partition)
	@cat $(dir $@)reports/placed_summary.txt

$(PARTITION)/reports/placed.png: $(PARTITION)/placed.def flow/partition/picture.tcl
	@echo "picture of xfr_partition"
	RESULTS=$(PARTITION)/ $(PICTURE) flow/partition/picture.tcl > $(PARTITION)/logs/picture.log 2>&1
	@test -s $@

PARTITION_VIEW_INPUTS := $(PARTITION)/placed.odb flow/partition/abstract.tcl constraints/xfr_partition.sdc $(SETTINGS)

$(PARTITION)/xfr_partition_SS.lib $(PARTITION)/xfr_partition.lef &: $(PARTITION_VIEW_INPUTS)
	@echo "abstract and slow view of xfr_partition"
	RESULTS=$(PARTITION)/ CORNER=SS $(LAYOUT) flow/partition/abstract.tcl > $(PARTITION)/logs/abstract_SS.log 2>&1
	@test -s $(PARTITION)/xfr_partition.lef

$(PARTITION)/xfr_partition_TT.lib $(PARTITION)/xfr_partition_FF.lib: $(PARTITION)/xfr_partition_%.lib: $(PARTITION_VIEW_INPUTS)
	@echo "$* view of xfr_partition"
	RESULTS=$(PARTITION)/ CORNER=$* $(LAYOUT) flow/partition/abstract.tcl > $(PARTITION)/logs/abstract_$*.log 2>&1
	@test -s $@

synth-partition: $(PARTITION_NETLIST)
floorplan-partition: $(PARTITION)/floorplan.odb
scan-partition: $(PARTITION)/scan.odb
place-partition: $(PARTITION)/placed.odb $(PARTITION)/reports/placed.png
abstract-partition: $(PARTITION)/xfr_partition.lef $(addprefix $(PARTITION)/xfr_partition_,SS.lib TT.lib FF.lib)
picture-partition: $(PARTITION)/reports/placed.png

clean-partition:
	rm -rf $(PARTITION)

# Top level, synthesized against the placed partition's slow view

TOP := $(BUILD)/top
TOP_NETLIST := $(TOP)/synth/tanana_xfr.v
PARTITION_VIEW := $(PARTITION)/xfr_partition_SS.lib

$(TOP)/stamps/synth: $(RTL) tools/synth.tcl constraints/tanana_xfr.sdc $(SETTINGS) $(PARTITION_VIEW)
	$(stamp)

$(TOP_NETLIST): $(TOP)/stamps/synth
	@mkdir -p $(dir $@)
	@echo "synthesis of tanana_xfr"
	$(SYNTHESIZE) tanana_xfr $(dir $@) rtl $(PARTITION_VIEW) > $(dir $@)synth.log 2>&1
	@cat $(dir $@)counts.txt

synth-top: $(TOP_NETLIST)

clean-top:
	rm -rf $(TOP)

# Later top-level stages, which may use TOP, TOP_NETLIST, PARTITION and the stamp and run_stage recipes
-include flow/top/top.mk
-include flow/partition/backend.mk
include tools/equiv.mk
-include flow/flat.mk
-include flow/macro_derate.mk
include flow/checks.mk
include flow/buffers.mk
include flow/handoff.mk
include flow/budgets.mk

# Tests and models

test:
	scripts/run_tests.sh

signoff:
	scripts/run_signoff.sh

model:
	$(MAKE) -C model/murphi
