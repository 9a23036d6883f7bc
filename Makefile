# Wisenta-TDC build

include tools/tools.mk

RTL_DIR ?= rtl
THREADS ?= 8
BUILD := build/flow
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/tdc_chip.v
WORK := $(BUILD)/orfs
RESULTS := $(WORK)/results/ihp-sg13g2/tdc_chip/base
LOGS := $(WORK)/logs/ihp-sg13g2/tdc_chip/base
FLOW_REPORTS := $(WORK)/reports/ihp-sg13g2/tdc_chip/base
REPORTS := $(BUILD)/reports
SIGNATURES := $(BUILD)/signatures

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(WORK) NUM_CORES=$(THREADS)

.PHONY: synth floorplan place cts route clean-flow FORCE
synth: $(NETLIST)
floorplan: $(RESULTS)/2_floorplan.odb
place: $(REPORTS)/place.checked $(REPORTS)/place.png
cts: $(REPORTS)/cts.checked
route: $(REPORTS)/route.checked

# Sign each stage's inputs by content; the signature's date moves only when one of them changes
define sign
	@mkdir -p $(SIGNATURES)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(basename $(notdir $@)) changed"; fi
endef

# Synthesis
SYNTH_INPUTS = $(sort $(wildcard $(RTL_DIR)/*.v)) constraints/func.sdc $(SYNTHESIS_SCRIPT) tools/tools.mk
$(SIGNATURES)/synth.sig: FORCE
	$(call sign,$(SYNTH_INPUTS),$(SYNTHESIS_EXE) $(THREADS))

$(NETLIST): $(SIGNATURES)/synth.sig
	@mkdir -p $(SYNTH_DIR)
	@echo "Synthesizing $(RTL_DIR) into $@"
	$(SYNTHESIZE) $(RTL_DIR) $(SYNTH_DIR) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^area|worst slack" $(SYNTH_DIR)/synth.log

# Floorplan: outline, pad ring, scan flops, macros, delay lines, rows and power grid
FLOORPLAN_INPUTS = $(NETLIST) constraints/func.sdc flow/config.mk tools/tools.mk \
	flow/pre_floorplan.tcl flow/protect.tcl flow/outline.tcl flow/pad_ring.tcl flow/post_floorplan.tcl flow/scan_swap.tcl flow/keepout.tcl \
	flow/macros.tcl flow/post_rows.tcl flow/delay_lines.tcl flow/port_cells.tcl flow/rows.tcl flow/pdn.tcl flow/tracks.tcl flow/fastroute.tcl
$(SIGNATURES)/floorplan.sig: $(NETLIST) FORCE
	$(call sign,$(wildcard $(FLOORPLAN_INPUTS)),$(LAYOUT_EXE) $(FLOW_HOME))

$(RESULTS)/2_floorplan.odb: $(SIGNATURES)/floorplan.sig
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

# Placement: first global placement, scan stitching, global placement, repair and legalization
PLACE_INPUTS = $(RESULTS)/2_floorplan.odb flow/config.mk tools/tools.mk flow/scan_stitch.tcl flow/repair_placed.tcl
$(SIGNATURES)/place.sig: $(RESULTS)/2_floorplan.odb FORCE
	$(call sign,$(wildcard $(PLACE_INPUTS)),$(LAYOUT_EXE) $(FLOW_HOME))

$(RESULTS)/3_place.odb: $(SIGNATURES)/place.sig
	$(ORFS) do-place

# Hold the placed design to its constraints, macros and supplies, and report its timing
CHECK_INPUTS = $(RESULTS)/3_place.odb constraints/func.sdc constraints/shift.sdc flow/check_place.tcl
$(SIGNATURES)/check.sig: $(RESULTS)/3_place.odb FORCE
	$(call sign,$(CHECK_INPUTS),$(LAYOUT_EXE))

$(REPORTS)/place.checked: $(SIGNATURES)/check.sig
	@mkdir -p $(REPORTS)
	for mode in shift func; do \
		MODE=$$mode RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) $(LAYOUT_EXE) -no_init -exit -threads $(THREADS) \
			flow/check_place.tcl > $(REPORTS)/check_place_$$mode.log 2>&1 \
			|| { grep -E "CHECK FAIL|Error" $(REPORTS)/check_place_$$mode.log; exit 1; }; \
		! grep -E "not found|no valid objects|CHECK FAIL" $(REPORTS)/check_place_$$mode.log || exit 1; \
		grep -E "Placed timing|checks .*passed" $(REPORTS)/check_place_$$mode.log; \
	done
	touch $@

# Draw the placed layout from a DEF, which the open OpenROAD reads
PICTURE_INPUTS = $(RESULTS)/3_place.odb flow/write_def.tcl flow/picture.tcl flow/picture_draw.tcl
$(SIGNATURES)/picture.sig: $(RESULTS)/3_place.odb FORCE
	$(call sign,$(PICTURE_INPUTS),$(LAYOUT_EXE))

$(REPORTS)/place.png: $(SIGNATURES)/picture.sig
	ODB=$(RESULTS)/3_place.odb DEF=$(RESULTS)/3_place.def $(LAYOUT_EXE) -no_init -exit flow/write_def.tcl > $(REPORTS)/write_def.log 2>&1
	DEF=$(RESULTS)/3_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(THREADS) flow/picture.tcl \
		> $(REPORTS)/picture.log 2>&1 || { tail -5 $(REPORTS)/picture.log; exit 1; }

# Clock tree: line branches, scan enable tree, the trees, their adjustments, and repair at both corners
CTS_INPUTS = $(RESULTS)/3_place.odb constraints/func.sdc flow/config.mk tools/tools.mk flow/pre_cts.tcl \
	flow/line_clocks.tcl flow/scan_enable_tree.tcl flow/post_cts.tcl flow/clock_adjust.tcl
$(SIGNATURES)/cts.sig: $(RESULTS)/3_place.odb FORCE
	$(call sign,$(wildcard $(CTS_INPUTS)),$(LAYOUT_EXE) $(FLOW_HOME))

$(RESULTS)/4_cts.odb: $(SIGNATURES)/cts.sig
	$(ORFS) do-cts

# Hold the trees to their targets at each corner
$(REPORTS)/cts.checked: $(RESULTS)/4_cts.odb flow/clock_report.tcl
	@mkdir -p $(REPORTS)
	for corner in slow fast; do \
		CORNER=$$corner ODB=$< $(LAYOUT_EXE) -no_init -exit -threads $(THREADS) flow/clock_report.tcl \
			> $(REPORTS)/clock_$$corner.log 2>&1; status=$$?; \
		grep -E "^Clock: $$corner (core|worst|SRAM|link)|CHECK FAIL" $(REPORTS)/clock_$$corner.log; \
		[ $$status -eq 0 ] || exit 1; \
	done
	touch $@

# Global route, with timing repair on its parasitics and antenna repair; it stops on any overflow
GRT_INPUTS = $(RESULTS)/4_cts.odb flow/config.mk tools/tools.mk flow/pre_grt.tcl flow/fastroute.tcl
$(SIGNATURES)/grt.sig: $(RESULTS)/4_cts.odb FORCE
	$(call sign,$(wildcard $(GRT_INPUTS)),$(LAYOUT_EXE) $(FLOW_HOME))

$(RESULTS)/5_1_grt.odb: $(SIGNATURES)/grt.sig
	$(ORFS) do-5_1_grt

# Detailed route with antenna repair, then filler cells
ROUTE_INPUTS = $(RESULTS)/5_1_grt.odb flow/config.mk tools/tools.mk
$(SIGNATURES)/route.sig: $(RESULTS)/5_1_grt.odb FORCE
	$(call sign,$(wildcard $(ROUTE_INPUTS)),$(LAYOUT_EXE) $(FLOW_HOME))

$(RESULTS)/5_route.odb: $(SIGNATURES)/route.sig
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Hold the routed design to its layers, the keep-out and the router's checker
$(REPORTS)/route.checked: $(RESULTS)/5_route.odb flow/check_route.tcl
	@mkdir -p $(REPORTS)
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) ROUTER_REPORT=$(FLOW_REPORTS)/5_route_drc.rpt \
		$(LAYOUT_EXE) -no_init -exit -threads $(THREADS) flow/check_route.tcl \
		> $(REPORTS)/check_route.log 2>&1; status=$$?; \
		grep -E "^Route:|CHECK FAIL" $(REPORTS)/check_route.log; [ $$status -eq 0 ]
	touch $@

clean-flow:
	rm -rf $(BUILD)/orfs $(BUILD)/synth $(SIGNATURES) $(REPORTS)

FORCE:
include checks/checks.mk
