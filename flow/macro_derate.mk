# Macro derate limits on the routed levels and the flat design

MACRO_DERATE := $(BUILD)/macro_derate
MACRO_DERATE_LEVELS := partition top flat
MACRO_DERATE_SESSIONS := $(foreach level,$(MACRO_DERATE_LEVELS),$(foreach mode,func shift,$(foreach corner,SS FF,\
	macro-derate-$(level)-$(mode)-$(corner))))

.PHONY: macro-derate $(MACRO_DERATE_SESSIONS)

# Step the macros' derate at one level, mode and corner on the databases as they stand
# No layout file is a prerequisite, so that these targets never start a layout stage. The flat
# sessions read the flat timing's inputs, which make flat-inputs writes.
$(MACRO_DERATE_SESSIONS): macro-derate-%:
	@mkdir -p $(MACRO_DERATE)/logs
	@echo "macro_derate.tcl, $(subst -, ,$*)"
	LEVEL=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*)) CORNER=$(word 3,$(subst -, ,$*)) \
		MACRO_DERATE_RESULTS=$(MACRO_DERATE) PARTITION_RESULTS=$(PARTITION) TOP_RESULTS=$(TOP) \
		PARTITION_VIEWS=$(PARTITION)/views FLAT_INPUTS=$(FLAT_INPUTS) FLAT_EXTRA_CONSTRAINTS=$(FLAT_EXTRA_CONSTRAINTS) \
		$(LAYOUT) scripts/macro_derate.tcl > $(MACRO_DERATE)/logs/macro_derate_$*.log 2>&1; \
		status=$$?; grep -E '^Macro derate: ((partition|top|flat) |PASS|FAIL)' $(MACRO_DERATE)/logs/macro_derate_$*.log; \
		$(STAGE_LOG_CHECK) $(MACRO_DERATE)/logs/macro_derate_$*.log > /dev/null || status=1; exit $$status

# Run every session one after another, gather the limits, and fail at the end if any failed
macro-derate:
	@mkdir -p $(MACRO_DERATE)
	@failed=""; \
	rm -f $(MACRO_DERATE)/summary.txt; \
	for session in $(MACRO_DERATE_SESSIONS); do \
		name=$${session#macro-derate-}; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$session || failed="$$failed $$name"; \
		cat $(MACRO_DERATE)/$${name//-/_}/summary.txt >> $(MACRO_DERATE)/summary.txt 2> /dev/null; \
	done; \
	if [ -n "$$failed" ]; then echo "macro derate failed:$$failed"; exit 1; fi; \
	echo "macro derate passed, limits in $(MACRO_DERATE)/summary.txt"
