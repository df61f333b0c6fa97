# Partition budgets and their check on the final layouts

PARTITION_ALLOCATION := constraints/xfr_partition_allocation.csv
PARTITION_BUDGETS := constraints/xfr_partition_budgets.sdc
PARTITION_PORTS := signoff/xfr_partition.ports.toml
PARTITION_SHARES := flow/top/partition_shares.tcl

.PHONY: budgets budgets-shift budget-measure budget-check allocation allocation-check

# Write the partition's budgets, its sign-off entries and the top's shares from the allocation
# The files are committed, and the partition's constraints read them, so they are written only on request.
# The partition keeps the measured budgets of round 3, which it was built and signed off on, and the allocation's
# budgets are written into the build for allocation-check, which shows that the partition meets them too.
ALLOCATION_BUDGETS ?= $(BUILD)/allocation

budgets:
	@mkdir -p $(ALLOCATION_BUDGETS)
	python3 scripts/partition_allocation.py write $(PARTITION_ALLOCATION) \
		--budgets $(ALLOCATION_BUDGETS)/xfr_partition_budgets.sdc --ports $(ALLOCATION_BUDGETS)/xfr_partition.ports.toml \
		--shares $(PARTITION_SHARES)

# Layouts that the check reads, by default the final ones of this build
BUDGET_CHECK ?= $(BUILD)/budget_check
BUDGET_CHECK_TOP ?= $(TOP)
BUDGET_CHECK_PARTITION ?= $(PARTITION)
BUDGET_CHECK_VIEWS ?= $(BUDGET_CHECK_PARTITION)/views
BUDGET_CHECK_SDC ?= $(BUDGET_CHECK)/xfr_partition_budgets.sdc
BUDGET_CHECK_INPUTS = $(addprefix $(BUDGET_CHECK_TOP)/,final.odb final.spef) \
	$(addprefix $(BUDGET_CHECK_PARTITION)/,final.odb final.spef final.def synth/xfr_partition.v) \
	$(addprefix $(BUDGET_CHECK_VIEWS)/,xfr_partition_SS.lib xfr_partition_FF.lib)

# Measure the partition's reference terms in one mode into a folder, with the drivers of a budgets file
define measure_reference
RESULTS=$(BUDGET_CHECK_TOP)/ PARTITION_RESULTS=$(BUDGET_CHECK_PARTITION) BUDGET_REPORTS=$(1) REFERENCE_BUDGETS=$(2) \
	BUDGET_MODE=$(3) $(LAYOUT) scripts/partition_reference.tcl > $(1)/logs/partition_reference_$(3).log 2>&1
@$(STAGE_LOG_CHECK) $(1)/logs/partition_reference_$(3).log
endef

# Measure the budgets of one mode on the top into a budgets file and its sign-off entries
# The shift pass replaces only the shift section of files that the functional pass wrote.
define write_budgets
RESULTS=$(BUDGET_CHECK_TOP)/ PARTITION_VIEWS=$(BUDGET_CHECK_VIEWS) BUDGET_REPORTS=$(1) \
	BUDGET_FILE=$(2) PORT_FILE=$(3) BUDGET_MODE=$(4) \
	$(LAYOUT) scripts/partition_budgets.tcl > $(1)/logs/partition_budgets_$(4).log 2>&1
@$(STAGE_LOG_CHECK) $(1)/logs/partition_budgets_$(4).log
@grep '^Budgets:' $(1)/logs/partition_budgets_$(4).log | sort -u
endef

# Measure one round of budgets in both modes on the top into a folder, with the partition's drivers from a budgets file
define measure_budgets
@mkdir -p $(1)/logs
@echo "partition_reference.tcl and partition_budgets.tcl in func and shift into $(1)"
$(call measure_reference,$(1),$(2),func)
$(call measure_reference,$(1),$(2),shift)
$(call write_budgets,$(1),$(1)/xfr_partition_budgets.sdc,$(1)/xfr_partition.ports.toml,func)
$(call write_budgets,$(1),$(1)/xfr_partition_budgets.sdc,$(1)/xfr_partition.ports.toml,shift)
endef

# Measure the budgets on the top as it was built with the partition
# The second round takes the drivers that the first chose, so that each input's budget takes off the delay of the
# driver model that the partition then reads. Nothing is written outside the check's folder.
budget-measure:
	@for file in $(BUDGET_CHECK_INPUTS); do \
		test -s $$file || { echo "budget check: $$file is missing"; exit 1; }; \
	done
	$(call measure_budgets,$(BUDGET_CHECK)/first,$(PARTITION_BUDGETS))
	$(call measure_budgets,$(BUDGET_CHECK),$(BUDGET_CHECK)/first/xfr_partition_budgets.sdc)

# Write the shift least delays of the spine ports, measured on the top in build/, into the committed budgets
# The drivers, loads and functional budgets that the partition was built on stay as they are. The reference terms
# are those of the check's second round, whose hold-side drivers this pass chooses again from the same top.
budgets-shift: budget-measure
	$(call write_budgets,$(BUDGET_CHECK),$(PARTITION_BUDGETS),$(PARTITION_PORTS),shift)
	python3 scripts/budget_shift.py --sections $(PARTITION_BUDGETS)

# Time the partition against the measured budgets in both modes at every corner, with sign-off's slack check alone
# The measured file must carry least delays in both modes, so that shift is not timed at the tester's 0 unseen.
budget-check: budget-measure
	@test -s $(BUDGET_CHECK_SDC) || { echo "budget check: $(BUDGET_CHECK_SDC) is missing"; exit 1; }
	python3 scripts/budget_shift.py --sections $(BUDGET_CHECK)/xfr_partition_budgets.sdc
	@echo "signoff slack of xfr_partition against $(BUDGET_CHECK_SDC)"
	signoff run signoff/xfr_partition_budget_check.toml --only slack -j $(THREADS) --out $(BUDGET_CHECK)/signoff \
		-D partition=$(BUDGET_CHECK_PARTITION) -D budgets=$(BUDGET_CHECK) -D budget_sdc=$(BUDGET_CHECK_SDC) \
		> $(BUDGET_CHECK)/logs/signoff.log 2>&1 || true
	@grep -E '^(PASS|FAIL) |^ +(fail|note)|^SIGNOFF' $(BUDGET_CHECK)/logs/signoff.log || true
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
		ok = report["verdict"] in ("PASS", "PARTIAL") and report["checks"].get("slack", {}).get("status") == "pass"; \
		print("budget check:", "PASS" if ok else "FAIL"); sys.exit(0 if ok else 1)' $(BUDGET_CHECK)/signoff/report.json

# Time the partition against its allocation in both modes at every corner, with sign-off's slack check alone
allocation-check: budgets
	@mkdir -p $(ALLOCATION_BUDGETS)/logs
	@echo "signoff slack of xfr_partition against its allocation"
	signoff run signoff/xfr_partition_budget_check.toml --only slack -j $(THREADS) --out $(ALLOCATION_BUDGETS)/signoff \
		-D partition=$(BUDGET_CHECK_PARTITION) -D budgets=$(ALLOCATION_BUDGETS) \
		-D budget_sdc=$(ALLOCATION_BUDGETS)/xfr_partition_budgets.sdc > $(ALLOCATION_BUDGETS)/logs/signoff.log 2>&1 || true
	@grep -E '^(PASS|FAIL) |^ +(fail|note)|^SIGNOFF' $(ALLOCATION_BUDGETS)/logs/signoff.log || true
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
		ok = report["verdict"] in ("PASS", "PARTIAL") and report["checks"].get("slack", {}).get("status") == "pass"; \
		print("allocation check:", "PASS" if ok else "FAIL"); sys.exit(0 if ok else 1)' $(ALLOCATION_BUDGETS)/signoff/report.json

# Split each path's slack on the measured layouts into a new allocation table, for a deliberate new freeze
# The partition's slack is taken against the committed budgets, whose drivers the first round of measurement keeps.
allocation: budget-measure
	@echo "partition_port_slack.tcl and partition_allocation.py into $(BUDGET_CHECK)"
	PARTITION_RESULTS=$(BUDGET_CHECK_PARTITION) PORT_SLACK=$(BUDGET_CHECK)/port_slack.txt \
		$(LAYOUT) scripts/partition_port_slack.tcl > $(BUDGET_CHECK)/logs/partition_port_slack.log 2>&1
	@$(STAGE_LOG_CHECK) $(BUDGET_CHECK)/logs/partition_port_slack.log
	python3 scripts/partition_allocation.py freeze --committed $(PARTITION_BUDGETS) --slack $(BUDGET_CHECK)/port_slack.txt \
		--measured $(BUDGET_CHECK)/first/xfr_partition_budgets.sdc --reference $(BUDGET_CHECK)/first/partition_reference.txt \
		--table $(BUDGET_CHECK)/xfr_partition_allocation.csv
