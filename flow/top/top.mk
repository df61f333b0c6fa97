# Top layout stages

TOP_SCRIPTS := flow/top/read_design.tcl flow/top/settings.tcl

# Routed partition views: the abstract and slow view from the floorplan on, and the fast view where hold is repaired
PARTITION_VIEW_FOLDER := $(PARTITION)/views
TOP_VIEWS := $(addprefix $(PARTITION_VIEW_FOLDER)/,xfr_partition.lef xfr_partition_SS.lib)
TOP_PARTITION_VIEWS := $(TOP_VIEWS) $(PARTITION_VIEW_FOLDER)/xfr_partition_FF.lib
TOP_PARTITION_LATENCY := $(wildcard $(PARTITION)/reports/route_insertion.txt $(PARTITION)/reports/cts_insertion.txt)

.PHONY: floorplan-top scan-top place-top picture-top picture-floorplan-top check-floorplan-top check-floorplan-partition

# Run the top's stages on 8 threads, pinned so that they repeat
# The count is private to these targets, so a partition stage that they call for keeps its own.
TOP_THREADS := 8
$(TOP)/floorplan.odb $(TOP)/scan.odb $(TOP)/placed.odb $(TOP)/placed.def $(TOP)/cts.odb $(TOP)/routed.odb $(TOP)/routed.spef \
	$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: private THREADS := $(TOP_THREADS)

$(TOP)/stamps/floorplan: $(TOP_NETLIST) $(TOP_VIEWS) $(TOP_SCRIPTS) flow/top/floorplan.tcl flow/top/macros.tcl \
		flow/top/pins.tcl flow/top/pdn.tcl constraints/tanana_xfr.sdc $(SETTINGS)
	$(stamp)

$(TOP)/floorplan.odb: $(TOP)/stamps/floorplan
	$(call run_stage,flow/top/floorplan.tcl,tanana_xfr)
	@grep '^Floorplan:' $(dir $@)logs/floorplan.log
	@cmp -s $(dir $@)power_sources.toml signoff/tanana_xfr.bumps.toml || \
		(echo "the bump feed points differ from signoff/tanana_xfr.bumps.toml: copy $(dir $@)power_sources.toml there"; exit 1)

$(TOP)/stamps/scan: $(TOP)/floorplan.odb $(TOP_SCRIPTS) flow/top/scan_swap.tcl $(SETTINGS)
	$(stamp)

$(TOP)/scan.odb: $(TOP)/stamps/scan
	$(call run_stage,flow/top/scan_swap.tcl,tanana_xfr)
	@grep '^Scan swap:' $(dir $@)logs/scan_swap.log

$(TOP)/stamps/place: $(TOP)/scan.odb $(TOP_VIEWS) $(TOP_SCRIPTS) flow/top/place.tcl flow/top/regions.tcl \
		flow/top/scan_stitch.tcl flow/top/pins.tcl flow/top/paths.tcl flow/top/scan_enable_tree.tcl flow/top/bank_read_repeaters.tcl \
		constraints/tanana_xfr.sdc $(SETTINGS)
	$(stamp)

$(TOP)/placed.odb $(TOP)/placed.def &: $(TOP)/stamps/place
	$(call run_stage,flow/top/place.tcl,tanana_xfr)
	@cat $(dir $@)reports/placed_summary.txt

$(TOP)/reports/placed.png: $(TOP)/placed.def $(PARTITION_VIEW_FOLDER)/xfr_partition.lef flow/top/picture.tcl
	@echo "picture of tanana_xfr"
	RESULTS=$(TOP)/ $(PICTURE) flow/top/picture.tcl > $(TOP)/logs/picture.log 2>&1
	@test -s $@

floorplan-top: $(TOP)/floorplan.odb
scan-top: $(TOP)/scan.odb
place-top: $(TOP)/placed.odb $(TOP)/reports/placed.png
picture-top: $(TOP)/reports/placed.png

# Floorplan picture: partitions, banks, regions and strips labelled, wires hidden
$(TOP)/reports/floorplan.png: $(TOP)/placed.def $(PARTITION_VIEW_FOLDER)/xfr_partition.lef flow/top/floorplan_picture.tcl
	@echo "floorplan picture of tanana_xfr"
	RESULTS=$(TOP)/ $(PICTURE) flow/top/floorplan_picture.tcl > $(TOP)/logs/floorplan_picture.log 2>&1
	@test -s $@

picture-floorplan-top: $(TOP)/reports/floorplan.png

# Hold each placed level to the floorplan and scan targets
check-floorplan-top: $(TOP)/placed.def $(PARTITION_VIEW_FOLDER)/xfr_partition.lef
	python3 scripts/check_floorplan.py --level top --def $(TOP)/placed.def --lef $(PARTITION_VIEW_FOLDER)/xfr_partition.lef

check-floorplan-partition: $(PARTITION)/placed.def
	python3 scripts/check_floorplan.py --level partition --def $(PARTITION)/placed.def

# Top floorplan on the placed partition's abstract
# CI routes no partition, so it floorplans the top on the abstract and slow view that abstract-partition writes.
# That floorplan has a folder of its own: in build/top it would replace the floorplan on the routed views, and
# the next build there would redo every stage.
TOP_ABSTRACT := $(BUILD)/top_abstract
TOP_ABSTRACT_VIEWS := $(addprefix $(PARTITION)/,xfr_partition.lef xfr_partition_SS.lib)

.PHONY: floorplan-top-abstract check-floorplan-top-abstract

$(TOP_ABSTRACT)/synth/tanana_xfr.v: $(TOP_NETLIST)
	@mkdir -p $(dir $@)
	cp $< $@

$(TOP_ABSTRACT)/stamps/floorplan: $(TOP_ABSTRACT)/synth/tanana_xfr.v $(TOP_ABSTRACT_VIEWS) $(TOP_SCRIPTS) \
		flow/top/floorplan.tcl flow/top/macros.tcl flow/top/pins.tcl flow/top/pdn.tcl constraints/tanana_xfr.sdc $(SETTINGS)
	$(stamp)

$(TOP_ABSTRACT)/floorplan.odb $(TOP_ABSTRACT)/floorplan.def: private export PARTITION_VIEWS := $(PARTITION)
$(TOP_ABSTRACT)/floorplan.odb $(TOP_ABSTRACT)/floorplan.def &: $(TOP_ABSTRACT)/stamps/floorplan
	$(call run_stage,flow/top/floorplan.tcl,tanana_xfr on the placed partition abstract)
	@grep '^Floorplan:' $(dir $@)logs/floorplan.log
	@cmp -s $(dir $@)power_sources.toml signoff/tanana_xfr.bumps.toml || \
		(echo "the bump feed points differ from signoff/tanana_xfr.bumps.toml"; exit 1)

floorplan-top-abstract: $(TOP_ABSTRACT)/floorplan.def

# Hold the top's floorplan to its targets, all but the scan chains, which are stitched at placement
check-floorplan-top-abstract: $(TOP_ABSTRACT)/floorplan.def $(PARTITION)/xfr_partition.lef
	python3 scripts/check_floorplan.py --level top --stage floorplan --def $(TOP_ABSTRACT)/floorplan.def \
		--lef $(PARTITION)/xfr_partition.lef

# Top clock tree, routing and GDS, against the partition's views with its clock tree

PYTHON_EXE ?= python3
TOP_BACKEND_SCRIPTS := flow/top/corners.tcl flow/top/insertion.tcl flow/top/summary.tcl flow/top/layout_constraints.tcl \
	flow/top/partition_shares.tcl flow/top/settings.tcl

.PHONY: cts-top route-top eco-top gds-top picture-routed-top

# Clock tree and timing repair

$(TOP)/stamps/cts: $(TOP)/placed.odb $(TOP_PARTITION_VIEWS) $(TOP_PARTITION_LATENCY) $(TOP_BACKEND_SCRIPTS) \
		flow/top/cts.tcl flow/top/scan_restitch.tcl flow/top/repeater_recovery.tcl constraints/tanana_xfr.sdc $(SETTINGS)
	$(stamp)

$(TOP)/cts.odb: $(TOP)/stamps/cts
	$(call run_stage,flow/top/cts.tcl,tanana_xfr)
	@grep -E '^(Partition latency|Clock tree):' $(dir $@)logs/cts.log
	@cat $(dir $@)reports/cts_summary.txt

# Global route, repair, fill and detailed route

$(TOP)/stamps/route: $(TOP)/cts.odb $(TOP_PARTITION_VIEWS) $(TOP_PARTITION_LATENCY) $(TOP_BACKEND_SCRIPTS) \
		flow/top/route.tcl flow/top/cuts.tcl constraints/tanana_xfr.sdc $(SETTINGS)
	$(stamp)

$(TOP)/routed.odb $(TOP)/routed.spef &: $(TOP)/stamps/route
	$(call run_stage,flow/top/route.tcl,tanana_xfr)
	@cat $(dir $@)reports/route_summary.txt

# Timing ECO on the extracted wires of the routed top

$(TOP)/stamps/eco: $(TOP)/routed.odb $(TOP)/routed.spef $(TOP_PARTITION_VIEWS) $(TOP_PARTITION_LATENCY) \
		$(TOP_BACKEND_SCRIPTS) flow/top/eco.tcl constraints/tanana_xfr.sdc $(SETTINGS)
	$(stamp)

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef &: $(TOP)/stamps/eco
	$(call run_stage,flow/top/eco.tcl,tanana_xfr)
	@cat $(dir $@)reports/eco_summary.txt

# Stream the routed top with the kit's cells and the partition's GDS

$(TOP)/stamps/gds: $(TOP)/final.def flow/top/gds.py $(PARTITION_VIEW_FOLDER)/xfr_partition.lef $(wildcard $(PARTITION)/final.gds)
	$(stamp)

$(TOP)/final.gds: $(TOP)/stamps/gds
	@echo "gds.py for tanana_xfr"
	$(PYTHON_EXE) flow/top/gds.py --def $(TOP)/final.def --partition-lef $(PARTITION_VIEW_FOLDER)/xfr_partition.lef \
		--partition-gds $(PARTITION)/final.gds --out $@ > $(TOP)/logs/gds.log 2>&1 || (tail -n 3 $(TOP)/logs/gds.log; exit 1)
	@$(STAGE_LOG_CHECK) $(TOP)/logs/gds.log

# Picture of the routed top

$(TOP)/reports/final.png: $(TOP)/final.def $(PARTITION_VIEW_FOLDER)/xfr_partition.lef flow/top/picture.tcl
	@echo "picture of the routed tanana_xfr"
	STAGE=final PICTURE_WIDTH=900 RESULTS=$(TOP)/ $(PICTURE) flow/top/picture.tcl > $(TOP)/logs/picture_final.log 2>&1
	@test -s $@

picture-routed-top: $(TOP)/reports/final.png

cts-top: $(TOP)/cts.odb
route-top: $(TOP)/routed.odb
eco-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds
