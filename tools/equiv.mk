# Equivalence checks

.PHONY: equiv-partition equiv-partition-fault equiv-top equiv-top-fault

# Prove the placed partition netlist equal to the RTL
# The placement stage writes placed.v beside placed.odb, and the script refuses a netlist older than the database.
equiv-partition: $(PARTITION)/placed.odb tools/equiv.sh $(RTL)
	@THREADS=$(THREADS) EQUIVALENCE="$(EQUIVALENCE)" tools/equiv.sh $(PARTITION)/placed.v $(BUILD)/equiv/partition

# Show that the check fails on a netlist with one gate swapped
equiv-partition-fault: $(PARTITION)/placed.odb tools/equiv.sh $(RTL)
	@THREADS=$(THREADS) EQUIVALENCE="$(EQUIVALENCE)" tools/equiv.sh $(PARTITION)/placed.v $(BUILD)/equiv/partition_fault fault

# Prove the synthesized top equal to the RTL, with the partitions and banks compared at their pins
TOP_EQUIVALENCE = LEVEL=tanana_xfr CLOCKS="clk hclk" BLACK_BOXES=xfr_partition THREADS=$(THREADS) EQUIVALENCE="$(EQUIVALENCE)"

equiv-top: $(TOP_NETLIST) tools/equiv.sh $(RTL)
	@$(TOP_EQUIVALENCE) tools/equiv.sh $(TOP_NETLIST) $(BUILD)/equiv/top

# Show that the top's check fails on a netlist with one gate swapped
equiv-top-fault: $(TOP_NETLIST) tools/equiv.sh $(RTL)
	@$(TOP_EQUIVALENCE) tools/equiv.sh $(TOP_NETLIST) $(BUILD)/equiv/top_fault fault
