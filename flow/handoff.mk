# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_SDC_CORNERS := SS FF
HANDOFF_PARTITION := $(HANDOFF)/xfr_partition
HANDOFF_TOP := $(HANDOFF)/tanana_xfr
TOP_ROUTED_VIEWS := $(TOP)/views

.PHONY: handoff handoff-partition handoff-top views-top handoff-views-partition check-views check-views-folder

# Copy a built view under its hand-off name, and remove the manifest, which no longer matches
define copy_view
@mkdir -p $(dir $@)
@rm -f $(HANDOFF)/MANIFEST.txt
cp $< $@
endef

# Write the constraints of one mode, the last word of the file's name, from the routed database of a level
define write_handoff_sdc
@mkdir -p $(dir $@) $(HANDOFF)/logs
@rm -f $(HANDOFF)/MANIFEST.txt
@echo "handoff_sdc.tcl for $(notdir $@)"
LEVEL=$(1) MODE=$* RESULTS=$(2)/ SDC_FILE=$@ $(LAYOUT) flow/handoff_sdc.tcl > $(HANDOFF)/logs/$(basename $(notdir $@)).log 2>&1
@$(STAGE_LOG_CHECK) $(HANDOFF)/logs/$(basename $(notdir $@)).log
@grep -q '^create_clock' $@
endef

# Partition views for the chip and the top's sign-off, one corner a session and one session after another
# They time both modes and give the outline's area. The views in $(PARTITION_ROUTED_VIEWS) stay as they are,
# because the top's layout stages were closed on them.
PARTITION_HANDOFF_VIEWS := $(PARTITION)/handoff_views
PARTITION_HANDOFF_VIEW_FILES := $(PARTITION_HANDOFF_VIEWS)/xfr_partition.lef \
	$(addprefix $(PARTITION_HANDOFF_VIEWS)/xfr_partition_,SS.lib TT.lib FF.lib)

$(PARTITION)/stamps/handoff_views: $(PARTITION)/final.odb $(PARTITION)/final.spef flow/partition/handoff_views.tcl \
		flow/view_edits.tcl constraints/xfr_partition.sdc $(CURDIR)/constraints/xfr_partition_budgets.sdc $(SETTINGS)
	$(stamp)

$(PARTITION_HANDOFF_VIEW_FILES) &: $(PARTITION)/stamps/handoff_views
	@mkdir -p $(PARTITION)/logs
	@for corner in $(HANDOFF_CORNERS); do \
		echo "handoff_views.tcl for xfr_partition at $$corner"; \
		RESULTS=$(PARTITION)/ CORNER=$$corner $(LAYOUT) flow/partition/handoff_views.tcl \
			> $(PARTITION)/logs/handoff_views_$$corner.log 2>&1 || exit 1; \
		$(STAGE_LOG_CHECK) $(PARTITION)/logs/handoff_views_$$corner.log || exit 1; \
	done

handoff-views-partition: $(PARTITION_HANDOFF_VIEW_FILES)

# Partition

HANDOFF_PARTITION_SDC := $(addprefix $(HANDOFF_PARTITION)/xfr_partition_,$(addsuffix .sdc,$(HANDOFF_MODES)))
HANDOFF_PARTITION_VIEW_SDC := $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_PARTITION_SDC:.sdc=_$(corner).sdc))
HANDOFF_PARTITION_FILES := $(addprefix $(HANDOFF_PARTITION)/xfr_partition,.gds .lef .v .spef \
	$(addsuffix .lib,$(addprefix _,$(HANDOFF_CORNERS)))) $(HANDOFF_PARTITION_SDC) $(HANDOFF_PARTITION_VIEW_SDC)

$(HANDOFF_PARTITION)/xfr_partition.gds: $(PARTITION)/final.gds
	$(copy_view)

$(HANDOFF_PARTITION)/xfr_partition.v: $(PARTITION)/final.v
	$(copy_view)

$(HANDOFF_PARTITION)/xfr_partition.spef: $(PARTITION)/final.spef
	$(copy_view)

$(HANDOFF_PARTITION)/xfr_partition.lef: $(PARTITION_HANDOFF_VIEWS)/xfr_partition.lef
	$(copy_view)

$(HANDOFF_PARTITION)/xfr_partition_%.lib: $(PARTITION_HANDOFF_VIEWS)/xfr_partition_%.lib
	$(copy_view)

# The budgets go by their full path, as in the partition's stages, so that make budgets is not called from here
# Each mode's constraints for the netlist come with one file a corner for the views, written in the same session
$(HANDOFF_PARTITION_VIEW_SDC): $(HANDOFF_PARTITION)/xfr_partition_%: | $(HANDOFF_PARTITION_SDC)
	@test -s $@

$(HANDOFF_PARTITION_SDC): $(HANDOFF_PARTITION)/xfr_partition_%.sdc: $(PARTITION)/final.odb $(PARTITION)/final.spef flow/handoff_sdc.tcl \
		flow/partition/corners.tcl constraints/xfr_partition.sdc $(CURDIR)/constraints/xfr_partition_budgets.sdc $(SETTINGS)
	$(call write_handoff_sdc,partition,$(PARTITION))

handoff-partition: $(HANDOFF_PARTITION_FILES)

# Top views, one corner a session and one session after another

TOP_ROUTED_VIEW_FILES := $(TOP_ROUTED_VIEWS)/tanana_xfr.lef $(addprefix $(TOP_ROUTED_VIEWS)/tanana_xfr_,SS.lib TT.lib FF.lib)

$(TOP)/stamps/views: $(TOP)/final.odb $(TOP)/final.spef $(PARTITION_HANDOFF_VIEW_FILES) flow/top/views.tcl \
		flow/view_edits.tcl flow/view_reset_arcs.py constraints/tanana_xfr.sdc $(SETTINGS)
	$(stamp)

# Each corner's view takes its reset-to-output arcs from a second model of the same session
$(TOP_ROUTED_VIEW_FILES) &: $(TOP)/stamps/views
	@mkdir -p $(TOP)/logs
	@for corner in $(HANDOFF_CORNERS); do \
		echo "views.tcl for tanana_xfr at $$corner"; \
		RESULTS=$(TOP)/ CORNER=$$corner $(LAYOUT) flow/top/views.tcl > $(TOP)/logs/views_$$corner.log 2>&1 || exit 1; \
		$(STAGE_LOG_CHECK) $(TOP)/logs/views_$$corner.log || exit 1; \
		python3 flow/view_reset_arcs.py --view $(TOP_ROUTED_VIEWS)/tanana_xfr_$$corner.lib \
			--reset-model $(TOP)/reset_model_$$corner.lib --reset rst_n --reset hresetn || exit 1; \
	done

views-top: $(TOP_ROUTED_VIEW_FILES)

# Top

HANDOFF_TOP_SDC := $(addprefix $(HANDOFF_TOP)/tanana_xfr_,$(addsuffix .sdc,$(HANDOFF_MODES)))
HANDOFF_TOP_VIEW_SDC := $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_TOP_SDC:.sdc=_$(corner).sdc))
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/tanana_xfr,.gds .lef .v .spef \
	$(addsuffix .lib,$(addprefix _,$(HANDOFF_CORNERS)))) $(HANDOFF_TOP_SDC) $(HANDOFF_TOP_VIEW_SDC)

$(HANDOFF_TOP)/tanana_xfr.gds: $(TOP)/final.gds
	$(copy_view)

$(HANDOFF_TOP)/tanana_xfr.v: $(TOP)/final.v
	$(copy_view)

$(HANDOFF_TOP)/tanana_xfr.spef: $(TOP)/final.spef
	$(copy_view)

$(HANDOFF_TOP)/tanana_xfr.lef: $(TOP_ROUTED_VIEWS)/tanana_xfr.lef
	$(copy_view)

$(HANDOFF_TOP)/tanana_xfr_%.lib: $(TOP_ROUTED_VIEWS)/tanana_xfr_%.lib
	$(copy_view)

$(HANDOFF_TOP_VIEW_SDC): $(HANDOFF_TOP)/tanana_xfr_%: | $(HANDOFF_TOP_SDC)
	@test -s $@

$(HANDOFF_TOP_SDC): $(HANDOFF_TOP)/tanana_xfr_%.sdc: $(TOP)/final.odb $(TOP)/final.spef $(TOP_PARTITION_VIEWS) flow/handoff_sdc.tcl \
		flow/top/corners.tcl constraints/tanana_xfr.sdc $(SETTINGS)
	$(call write_handoff_sdc,top,$(TOP))

handoff-top: $(HANDOFF_TOP_FILES)

# Read-back check of the views, each level read as one instance in a wrapper with its own constraints

CHECK_VIEWS ?= $(BUILD)/check_views
CHECK_VIEWS_SETTINGS ?= flow/check_views_settings.tcl
CHECK_VIEWS_MODES ?= $(HANDOFF_MODES)
CHECK_VIEWS_CORNERS ?= SS FF

# One folder of views, for example CHECK_VIEWS_DESIGN=xfr_partition CHECK_VIEWS_FOLDER=build/partition/views
# CHECK_VIEWS_SDC names another folder for the constraints of each mode, and CHECK_VIEWS_SIGNOFF the level's
# sign-off folder, whose port slacks the views are compared with. A folder of views that holds a folder
# signoff is compared with that one.
CHECK_VIEWS_SDC ?= $(CHECK_VIEWS_FOLDER)
CHECK_VIEWS_SIGNOFF ?= $(firstword $(wildcard $(CHECK_VIEWS_FOLDER)/signoff) $(BUILD)/signoff/$(CHECK_VIEWS_DESIGN))

check-views-folder:
	@test -n "$(CHECK_VIEWS_DESIGN)" -a -n "$(CHECK_VIEWS_FOLDER)" \
		|| { echo "View check: FAIL: give CHECK_VIEWS_DESIGN and CHECK_VIEWS_FOLDER"; exit 1; }
	@mkdir -p $(CHECK_VIEWS)/$(CHECK_VIEWS_DESIGN)/logs
	@failed=""; \
	for mode in $(CHECK_VIEWS_MODES); do \
		for corner in $(CHECK_VIEWS_CORNERS); do \
			log=$(CHECK_VIEWS)/$(CHECK_VIEWS_DESIGN)/logs/$${mode}_$$corner.log; \
			echo "check_views.tcl for $(CHECK_VIEWS_DESIGN), $$mode at $$corner"; \
			DESIGN=$(CHECK_VIEWS_DESIGN) VIEWS=$(CHECK_VIEWS_FOLDER) CONSTRAINTS=$(CHECK_VIEWS_SDC) MODE=$$mode \
				CORNER=$$corner RESULTS=$(CHECK_VIEWS)/$(CHECK_VIEWS_DESIGN) SETTINGS=$(CHECK_VIEWS_SETTINGS) \
				SIGNOFF=$(CHECK_VIEWS_SIGNOFF) \
				$(LAYOUT) scripts/check_views.tcl > $$log 2>&1; \
			status=$$?; \
			grep '^View check:' $$log; \
			if [ $$status -ne 0 ] && ! grep -q '^View check: FAIL' $$log; then \
				echo "View check: FAIL: $(CHECK_VIEWS_DESIGN) $$mode $$corner: the session stopped, see $$log"; \
				grep -E '^Error|^\[ERROR' $$log | head -5; \
			fi; \
			$(STAGE_LOG_CHECK) $$log > /dev/null || status=1; \
			[ $$status -eq 0 ] || failed="$$failed $$mode-$$corner"; \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "View check: FAIL: $(CHECK_VIEWS_DESIGN) at$$failed"; exit 1; fi; \
	echo "View check: PASS: $(CHECK_VIEWS_DESIGN)"

# Both levels of the hand-off, one after the other, each against its own sign-off, and fail at the end if either failed
CHECK_VIEWS_INPUTS := $(filter %.lef %.lib %.sdc,$(HANDOFF_PARTITION_FILES) $(HANDOFF_TOP_FILES))

check-views: $(CHECK_VIEWS_INPUTS)
	@failed=""; \
	for level in xfr_partition tanana_xfr; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-views-folder CHECK_VIEWS_DESIGN=$$level \
			CHECK_VIEWS_FOLDER=$(HANDOFF)/$$level CHECK_VIEWS_SIGNOFF=$(BUILD)/signoff/$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "view check failed:$$failed"; exit 1; fi; \
	echo "view check passed"

# Collect both levels, check their views, and list the files with their sha256 and the commit of the checkout
# Files that differ from that commit or are not in it are listed too, since the views may have been built from them.
handoff: $(HANDOFF_PARTITION_FILES) $(HANDOFF_TOP_FILES) check-views
	@echo "manifest of $(HANDOFF)"
	@commit=$$(git rev-parse HEAD) || exit 1; \
	{ \
		echo "commit $$commit"; \
		git diff --name-only HEAD | sed 's/^/changed /'; \
		git ls-files --others --exclude-standard | sed 's/^/untracked /'; \
		cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(filter $(HANDOFF)/%,$^)); \
	} > $(HANDOFF)/MANIFEST.txt.new
	@mv $(HANDOFF)/MANIFEST.txt.new $(HANDOFF)/MANIFEST.txt
	@cat $(HANDOFF)/MANIFEST.txt

# Compare this build's routed layouts with another build's, for example that of an earlier release
.PHONY: compare-layouts
compare-layouts:
	@test -n "$(COMPARE_REFERENCE)" || { echo "Layout comparison: FAIL: give COMPARE_REFERENCE, a build folder"; exit 1; }
	python3 scripts/compare_layouts.py $(COMPARE_REFERENCE) $(BUILD)
