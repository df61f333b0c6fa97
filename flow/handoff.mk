# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_PARTITION := $(HANDOFF)/xfr_partition
HANDOFF_TOP := $(HANDOFF)/tanana_xfr
TOP_ROUTED_VIEWS := $(TOP)/views

.PHONY: handoff handoff-partition handoff-top views-top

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

# Partition

HANDOFF_PARTITION_FILES := $(addprefix $(HANDOFF_PARTITION)/xfr_partition,.gds .lef .v .spef \
	$(addsuffix .lib,$(addprefix _,$(HANDOFF_CORNERS))) $(addsuffix .sdc,$(addprefix _,$(HANDOFF_MODES))))

$(HANDOFF_PARTITION)/xfr_partition.gds: $(PARTITION)/final.gds
	$(copy_view)

$(HANDOFF_PARTITION)/xfr_partition.v: $(PARTITION)/final.v
	$(copy_view)

$(HANDOFF_PARTITION)/xfr_partition.spef: $(PARTITION)/final.spef
	$(copy_view)

$(HANDOFF_PARTITION)/xfr_partition.lef: $(PARTITION_ROUTED_VIEWS)/xfr_partition.lef
	$(copy_view)

$(HANDOFF_PARTITION)/xfr_partition_%.lib: $(PARTITION_ROUTED_VIEWS)/xfr_partition_%.lib
	$(copy_view)

# The budgets go by their full path, as in the partition's stages, so that make budgets is not called from here
$(HANDOFF_PARTITION)/xfr_partition_%.sdc: $(PARTITION)/final.odb $(PARTITION)/final.spef flow/handoff_sdc.tcl \
		flow/partition/corners.tcl constraints/xfr_partition.sdc $(CURDIR)/constraints/xfr_partition_budgets.sdc $(SETTINGS)
	$(call write_handoff_sdc,partition,$(PARTITION))

handoff-partition: $(HANDOFF_PARTITION_FILES)

# Top views, one corner a session and one session after another

TOP_ROUTED_VIEW_FILES := $(TOP_ROUTED_VIEWS)/tanana_xfr.lef $(addprefix $(TOP_ROUTED_VIEWS)/tanana_xfr_,SS.lib TT.lib FF.lib)

$(TOP)/stamps/views: $(TOP)/final.odb $(TOP)/final.spef $(PARTITION_ROUTED_VIEWS)/xfr_partition.lef \
		$(addprefix $(PARTITION_ROUTED_VIEWS)/xfr_partition_,SS.lib TT.lib FF.lib) flow/top/views.tcl \
		constraints/tanana_xfr.sdc $(SETTINGS)
	$(stamp)

$(TOP_ROUTED_VIEW_FILES) &: $(TOP)/stamps/views
	@mkdir -p $(TOP)/logs
	@for corner in $(HANDOFF_CORNERS); do \
		echo "views.tcl for tanana_xfr at $$corner"; \
		RESULTS=$(TOP)/ CORNER=$$corner $(LAYOUT) flow/top/views.tcl > $(TOP)/logs/views_$$corner.log 2>&1 || exit 1; \
		$(STAGE_LOG_CHECK) $(TOP)/logs/views_$$corner.log || exit 1; \
	done

views-top: $(TOP_ROUTED_VIEW_FILES)

# Top

HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/tanana_xfr,.gds .lef .v .spef \
	$(addsuffix .lib,$(addprefix _,$(HANDOFF_CORNERS))) $(addsuffix .sdc,$(addprefix _,$(HANDOFF_MODES))))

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

$(HANDOFF_TOP)/tanana_xfr_%.sdc: $(TOP)/final.odb $(TOP)/final.spef $(TOP_PARTITION_VIEWS) flow/handoff_sdc.tcl \
		flow/top/corners.tcl constraints/tanana_xfr.sdc $(SETTINGS)
	$(call write_handoff_sdc,top,$(TOP))

handoff-top: $(HANDOFF_TOP_FILES)

# Collect both levels, and list the files with their sha256 and the commit of the checkout
# Files that differ from that commit or are not in it are listed too, since the views may have been built from them.
handoff: $(HANDOFF_PARTITION_FILES) $(HANDOFF_TOP_FILES)
	@echo "manifest of $(HANDOFF)"
	@commit=$$(git rev-parse HEAD) || exit 1; \
	{ \
		echo "commit $$commit"; \
		git diff --name-only HEAD | sed 's/^/changed /'; \
		git ls-files --others --exclude-standard | sed 's/^/untracked /'; \
		cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$^); \
	} > $(HANDOFF)/MANIFEST.txt.new
	@mv $(HANDOFF)/MANIFEST.txt.new $(HANDOFF)/MANIFEST.txt
	@cat $(HANDOFF)/MANIFEST.txt
