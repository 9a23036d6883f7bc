# Scan shift through every chain

SCAN_SHIFT ?= $(BUILD)/scan_shift
SCAN_CHAINS = $(FLOW_REPORTS)/scan_chains.txt

.PHONY: scan-shift-place scan-shift-final

# Shift the placed netlist, then see the shift fail on a copy with one chain cut
scan-shift-place: $(RESULTS)/3_place.odb
	$(call scan_shift,$(RESULTS)/3_place.odb,placed)
	THREADS=$(THREADS) tests/scan_shift_broken_chain.sh $(SCAN_SHIFT)/placed/netlist.v $(SCAN_CHAINS) $(SCAN_SHIFT)/broken

scan-shift-final: $(FINAL)/tdc_chip.odb
	$(call scan_shift,$(FINAL)/tdc_chip.odb,final)

# Write the netlist of a stage and shift it: database, folder
define scan_shift
	rm -rf $(SCAN_SHIFT)/$(2)
	mkdir -p $(SCAN_SHIFT)/$(2)
	ODB=$(1) NETLIST=$(SCAN_SHIFT)/$(2)/netlist.v $(LAYOUT_EXE) -no_init -exit -threads $(THREADS) flow/write_netlist.tcl \
		> $(SCAN_SHIFT)/$(2)/netlist.log 2>&1 || { tail -5 $(SCAN_SHIFT)/$(2)/netlist.log; exit 1; }
	THREADS=$(THREADS) tools/scan_shift.sh $(SCAN_SHIFT)/$(2)/netlist.v $(SCAN_CHAINS) $(SCAN_SHIFT)/$(2)
endef
