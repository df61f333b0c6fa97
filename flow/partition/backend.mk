# Partition clock tree, routing, GDS and routed views

PYTHON_EXE ?= python3
PARTITION_ROUTED_VIEWS := $(PARTITION)/views

.PHONY: cts-partition route-partition gds-partition views-partition picture-routed-partition

# Every stage that reads the partition's constraints reads its measured budgets too
# The budgets are named by their full path, because make budgets writes the same file from the routed top,
# which is built from this partition. Each round of budgets is started by hand, so make sees no loop.
$(addprefix $(PARTITION)/stamps/,synth floorplan place cts route views) \
		$(addprefix $(PARTITION)/xfr_partition_,SS.lib TT.lib FF.lib): $(CURDIR)/constraints/xfr_partition_budgets.sdc

# Clock tree and timing repair

$(PARTITION)/stamps/cts: $(PARTITION)/placed.odb flow/partition/cts.tcl flow/partition/corners.tcl \
		flow/partition/insertion.tcl constraints/xfr_partition.sdc $(SETTINGS)
	$(stamp)

$(PARTITION)/cts.odb: $(PARTITION)/stamps/cts
	$(call run_stage,flow/partition/cts.tcl,xfr_partition)
	@grep '^Clock tree:' $(dir $@)logs/cts.log
	@cat $(dir $@)reports/cts_summary.txt

# Global route, antennas, fill and detailed route

$(PARTITION)/stamps/route: $(PARTITION)/cts.odb flow/partition/route.tcl flow/partition/corners.tcl \
		flow/partition/insertion.tcl constraints/xfr_partition.sdc $(SETTINGS)
	$(stamp)

$(PARTITION)/final.odb $(PARTITION)/final.def $(PARTITION)/final.v $(PARTITION)/final.spef &: $(PARTITION)/stamps/route
	$(call run_stage,flow/partition/route.tcl,xfr_partition)
	@cat $(dir $@)reports/route_summary.txt

# Stream the routed layout with the kit's cells

$(PARTITION)/stamps/gds: $(PARTITION)/final.def flow/partition/gds.py
	$(stamp)

$(PARTITION)/final.gds: $(PARTITION)/stamps/gds
	@echo "gds.py for xfr_partition"
	$(PYTHON_EXE) flow/partition/gds.py --def $(PARTITION)/final.def --out $@ > $(PARTITION)/logs/gds.log 2>&1
	@$(STAGE_LOG_CHECK) $(PARTITION)/logs/gds.log

# Write the routed views, one corner a session and one session after another

$(PARTITION)/stamps/views: $(PARTITION)/final.odb $(PARTITION)/final.spef flow/partition/views.tcl \
		constraints/xfr_partition.sdc $(SETTINGS)
	$(stamp)

$(PARTITION_ROUTED_VIEWS)/xfr_partition.lef $(addprefix $(PARTITION_ROUTED_VIEWS)/xfr_partition_,SS.lib TT.lib FF.lib) &: \
		$(PARTITION)/stamps/views
	@for corner in SS TT FF; do \
		echo "views.tcl for xfr_partition at $$corner"; \
		RESULTS=$(PARTITION)/ CORNER=$$corner $(LAYOUT) flow/partition/views.tcl > $(PARTITION)/logs/views_$$corner.log 2>&1 || exit 1; \
		$(STAGE_LOG_CHECK) $(PARTITION)/logs/views_$$corner.log || exit 1; \
	done

# Draw the routed layout

$(PARTITION)/reports/final.png: $(PARTITION)/final.def flow/partition/picture.tcl
	@echo "picture of the routed xfr_partition"
	STAGE=final PICTURE_WIDTH=900 RESULTS=$(PARTITION)/ $(PICTURE) flow/partition/picture.tcl > $(PARTITION)/logs/picture_final.log 2>&1
	@test -s $@

cts-partition: $(PARTITION)/cts.odb
route-partition: $(PARTITION)/final.odb
gds-partition: $(PARTITION)/final.gds
views-partition: $(PARTITION_ROUTED_VIEWS)/xfr_partition.lef $(addprefix $(PARTITION_ROUTED_VIEWS)/xfr_partition_,SS.lib TT.lib FF.lib)
picture-routed-partition: $(PARTITION)/reports/final.png
