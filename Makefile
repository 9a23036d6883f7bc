# Wisenta-TDC build

include tools/tools.mk

RTL_DIR ?= rtl
THREADS ?= 8

# Die: the outline frozen at RTL freeze (chip), or the compact die at the utilization that the
# specification derives for it (Compact die)
DIE ?= chip
COMPACT_UTILIZATION ?= 0.70
export DIE COMPACT_UTILIZATION
ifeq ($(DIE),compact)
BUILD ?= build/compact
DIE_UTILIZATION = $(COMPACT_UTILIZATION)
else
BUILD ?= build/flow
DIE_UTILIZATION = 0.52
endif
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/tdc_chip.v
WORK := $(BUILD)/orfs
RESULTS := $(WORK)/results/ihp-sg13g2/tdc_chip/base
LOGS := $(WORK)/logs/ihp-sg13g2/tdc_chip/base
FLOW_REPORTS := $(WORK)/reports/ihp-sg13g2/tdc_chip/base
REPORTS := $(BUILD)/reports
SIGNATURES := $(BUILD)/signatures
FINAL := $(BUILD)/final
HANDOFF := $(BUILD)/handoff
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(WORK) NUM_CORES=$(THREADS)

.PHONY: synth floorplan place cts grt route eco final handoff pictures uplink-budget clean-flow FORCE
synth: $(NETLIST)
floorplan: $(RESULTS)/2_floorplan.odb
place: $(REPORTS)/place.checked $(REPORTS)/place.png
cts: $(REPORTS)/cts_clock.txt
grt: $(RESULTS)/5_1_grt.odb
route: $(REPORTS)/route.checked
eco: $(REPORTS)/eco.checked
final: $(REPORTS)/final_timing.txt $(REPORTS)/final_clock.checked $(REPORTS)/gds.checked
pictures: $(REPORTS)/place.png $(REPORTS)/clock.png $(REPORTS)/route.png $(REPORTS)/congestion.png

# Sign each stage's inputs by content; the signature's date moves only when one of them changes
define sign
	@mkdir -p $(SIGNATURES)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(basename $(notdir $@)) changed"; fi
endef

# Constraints of the 117.5 MHz grade, made from the 133.33 MHz grade's by their period and output delay
GRADE_117_EDITS = -e '1s/.*/\# Functional mode constraints of the 117.5 MHz grade/' \
	-e '1a\# Made by "make constraints/func_117.sdc" from constraints/func.sdc, which is edited instead' \
	-e '/^\# The layout closes at/,/^\# 117.5 MHz grade by/d' \
	-e 's/^set core_period 7.5$$/set core_period 8.51/' -e 's/^set core_output_delay -4.5$$/set core_output_delay -3.49/'
constraints/func_117.sdc: constraints/func.sdc
	sed $(GRADE_117_EDITS) $< > $@.new
	grep -q "^set core_period 8.51$$" $@.new && grep -q "^set core_output_delay -3.49$$" $@.new
	mv $@.new $@

# Hold the committed constraints of the 117.5 MHz grade to those made from the 133.33 MHz grade's
.PHONY: check-constraints
check-constraints:
	@mkdir -p build/checks
	sed $(GRADE_117_EDITS) constraints/func.sdc > build/checks/func_117.sdc
	diff build/checks/func_117.sdc constraints/func_117.sdc && echo "constraints/func_117.sdc is up to date"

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
	flow/macros.tcl flow/post_rows.tcl flow/delay_lines.tcl flow/port_cells.tcl flow/rows.tcl flow/pdn.tcl flow/tracks.tcl flow/fastroute.tcl flow/channels.tcl
$(SIGNATURES)/floorplan.sig: $(NETLIST) FORCE
	$(call sign,$(wildcard $(FLOORPLAN_INPUTS)),$(LAYOUT_EXE) $(FLOW_HOME) $(DIE) $(DIE_UTILIZATION))

$(RESULTS)/2_floorplan.odb: $(SIGNATURES)/floorplan.sig
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

# Placement: first global placement, scan stitching, global placement, spare cells, repair and legalization
PLACE_INPUTS = $(RESULTS)/2_floorplan.odb flow/config.mk tools/tools.mk flow/scan_stitch.tcl flow/post_gpl.tcl flow/spares.tcl flow/reset_tree.tcl flow/repair_placed.tcl flow/revision_ties.tcl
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
	@mkdir -p $(REPORTS)
	ODB=$(RESULTS)/3_place.odb DEF=$(RESULTS)/3_place.def $(LAYOUT_EXE) -no_init -exit flow/write_def.tcl > $(REPORTS)/write_def.log 2>&1
	DEF=$(RESULTS)/3_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(THREADS) flow/picture.tcl \
		> $(REPORTS)/picture.log 2>&1 || { tail -5 $(REPORTS)/picture.log; exit 1; }

# Clock tree: line branches, scan enable tree, the trees, their adjustments, and repair at both corners
CTS_INPUTS = $(RESULTS)/3_place.odb constraints/func.sdc flow/config.mk tools/tools.mk flow/pre_cts.tcl \
	flow/line_clocks.tcl flow/scan_enable_tree.tcl flow/post_cts.tcl flow/clock_adjust.tcl flow/shift_hold.tcl \
	flow/uplink_centre.tcl constraints/shift.sdc
$(SIGNATURES)/cts.sig: $(RESULTS)/3_place.odb FORCE
	$(call sign,$(wildcard $(CTS_INPUTS)),$(LAYOUT_EXE) $(FLOW_HOME))

$(RESULTS)/4_cts.odb: $(SIGNATURES)/cts.sig
	$(ORFS) do-4_1_cts
	SHIFT_SDC=$(CURDIR)/constraints/shift.sdc $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl \
		RUN_LOG_NAME_STEM=4_2_shift_hold > /dev/null 2>&1
	! grep -B5 "^Error" $(LOGS)/4_2_shift_hold.log
	grep "^worst slack\|^Shift hold" $(LOGS)/4_2_shift_hold.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/uplink_centre.tcl RUN_LOG_NAME_STEM=4_3_uplink_centre > /dev/null 2>&1
	! grep -B5 "^Error" $(LOGS)/4_3_uplink_centre.log
	grep "^Uplink centre" $(LOGS)/4_3_uplink_centre.log

# Report the trees at each corner on placement estimates; the routed trees are held to their
# targets by the final stage, since estimates put some SRAM clocks 0.04 ns later than routing does
$(REPORTS)/cts_clock.txt: $(RESULTS)/4_cts.odb flow/clock_report.tcl
	@mkdir -p $(REPORTS)
	rm -f $@.new
	for corner in slow fast; do \
		CORNER=$$corner ODB=$< $(LAYOUT_EXE) -no_init -exit -threads $(THREADS) flow/clock_report.tcl \
			> $(REPORTS)/clock_$$corner.log 2>&1; \
		grep -E "^Clock: $$corner (core|worst|SRAM|link)|CHECK FAIL" $(REPORTS)/clock_$$corner.log | tee -a $@.new; \
	done
	mv $@.new $@

# Global route, with timing repair on its parasitics and antenna repair; it stops on any overflow
GRT_INPUTS = $(RESULTS)/4_cts.odb flow/config.mk tools/tools.mk flow/pre_grt.tcl flow/fastroute.tcl
$(SIGNATURES)/grt.sig: $(RESULTS)/4_cts.odb FORCE
	$(call sign,$(wildcard $(GRT_INPUTS)),$(LAYOUT_EXE) $(FLOW_HOME))

$(RESULTS)/5_1_grt.odb: $(SIGNATURES)/grt.sig
	$(ORFS) do-5_1_grt

# Detailed route with antenna repair, then filler cells
ROUTE_INPUTS = $(RESULTS)/5_1_grt.odb flow/config.mk tools/tools.mk flow/pre_drt.tcl flow/decaps.tcl \
	flow/revision_blockages.tcl flow/post_drt.tcl
$(SIGNATURES)/route.sig: $(RESULTS)/5_1_grt.odb FORCE
	$(call sign,$(wildcard $(ROUTE_INPUTS)),$(LAYOUT_EXE) $(FLOW_HOME))

$(RESULTS)/5_route.odb: $(SIGNATURES)/route.sig
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Hold the routed design to its layers, the keep-out and the router's checker
$(REPORTS)/route.checked: $(RESULTS)/5_route.odb flow/check_route.tcl
	@mkdir -p $(REPORTS)
	ODB=$(RESULTS)/5_route.odb REPORTS_DIR=$(REPORTS) ROUTER_REPORT=$(FLOW_REPORTS)/5_route_drc.rpt \
		$(LAYOUT_EXE) -no_init -exit -threads $(THREADS) flow/check_route.tcl \
		> $(REPORTS)/check_route.log 2>&1; status=$$?; \
		grep -E "^Route:|CHECK FAIL" $(REPORTS)/check_route.log; [ $$status -eq 0 ]
	touch $@

# ECO on the routed layout: centre the uplink window, size up the drivers of register paths that
# routing left short, and buffer the nets over a slew or capacitance limit, on extracted parasitics,
# then check it again. The limits are judged with 10% more
# capacitance than the slow corner's, for the sign-off's own extraction.
$(RESULTS)/5_eco.odb: $(RESULTS)/5_route.odb $(REPORTS)/route.checked flow/extract.tcl flow/eco_choose.tcl \
		flow/eco_limits.tcl flow/eco_setup.tcl flow/eco_apply.tcl constraints/func.sdc
	rm -f $@ $(RESULTS)/5_eco_cells.txt $(RESULTS)/5_eco_buffers.txt $(RESULTS)/5_eco_sizes.txt
	ODB=$(RESULTS)/5_route.odb SPEF=$(RESULTS)/5_eco.spef RCX_RULES=$(RCX_RULES) $(LAYOUT_EXE) -no_init -exit \
		-threads $(THREADS) flow/extract.tcl > $(LOGS)/5_4_eco_extract.log 2>&1 || { tail $(LOGS)/5_4_eco_extract.log; exit 1; }
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 1.12 PF/' $(RESULTS)/5_eco.spef > $(RESULTS)/5_eco_slow.spef
	grep -q "C_UNIT 1.12 PF" $(RESULTS)/5_eco_slow.spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 1.232 PF/' $(RESULTS)/5_eco.spef > $(RESULTS)/5_eco_limits.spef
	grep -q "C_UNIT 1.232 PF" $(RESULTS)/5_eco_limits.spef
	ECO_SPEF=$(CURDIR)/$(RESULTS)/5_eco_slow.spef $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_choose.tcl \
		RUN_LOG_NAME_STEM=5_4_eco_choose > /dev/null 2>&1
	! grep -B5 "^Error" $(LOGS)/5_4_eco_choose.log
	LIMITS_SPEF=$(CURDIR)/$(RESULTS)/5_eco_limits.spef $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_limits.tcl \
		RUN_LOG_NAME_STEM=5_4_eco_limits > /dev/null 2>&1
	! grep -B5 "^Error" $(LOGS)/5_4_eco_limits.log
	grep "^ECO: [0-9]* nets" $(LOGS)/5_4_eco_limits.log
	ECO_SPEF=$(CURDIR)/$(RESULTS)/5_eco_slow.spef $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_setup.tcl \
		RUN_LOG_NAME_STEM=5_4_eco_setup > /dev/null 2>&1
	! grep -B5 "^Error" $(LOGS)/5_4_eco_setup.log
	grep "^ECO: [0-9]* cells sized" $(LOGS)/5_4_eco_setup.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply > /dev/null 2>&1
	! grep -B5 "^Error" $(LOGS)/5_5_eco_apply.log
	grep -h "^ECO:" $(LOGS)/5_4_eco_choose.log $(LOGS)/5_5_eco_apply.log
	rm -f $(RESULTS)/5_eco.spef $(RESULTS)/5_eco_slow.spef $(RESULTS)/5_eco_limits.spef
	test -f $@

$(REPORTS)/eco.checked: $(RESULTS)/5_eco.odb flow/check_route.tcl
	ODB=$(RESULTS)/5_eco.odb REPORTS_DIR=$(REPORTS) ROUTER_REPORT=$(FLOW_REPORTS)/5_eco_drc.rpt \
		$(LAYOUT_EXE) -no_init -exit -threads $(THREADS) flow/check_route.tcl \
		> $(REPORTS)/check_eco.log 2>&1; status=$$?; \
		grep -E "^Route: [0-9]+ markers|^Route: no|^Route: nothing|^Route: signals|CHECK FAIL" $(REPORTS)/check_eco.log; [ $$status -eq 0 ]
	touch $@

# Final database, DEF, routed netlist and parasitics. The kit's rules hold one model, so the slow
# and fast corners take its capacitance scaled by 1.12 and 0.88, the spread of the kit's corners.
# An ECO names its own routed database and its check.
ROUTED_ODB = $(RESULTS)/5_eco.odb
ROUTED_CHECKED = $(REPORTS)/eco.checked
$(FINAL)/tdc_chip.def: $(ROUTED_ODB) $(ROUTED_CHECKED) flow/final.tcl flow/def_extract.tcl flow/def_joined.py flow/def_wire_order.py
	@mkdir -p $(FINAL)
	FINAL_DIR=$(FINAL) RESULTS_DIR=$(dir $(ROUTED_ODB)) RCX_RULES=$(RCX_RULES) $(LAYOUT_EXE) -no_init -exit -threads $(THREADS) \
		flow/final.tcl > $(FINAL)/final.log 2>&1 || { tail -20 $(FINAL)/final.log; exit 1; }
	grep "^Final:" $(FINAL)/final.log
	$(MAKE) --no-print-directory def-joined
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 1.12 PF/' $(FINAL)/tdc_chip.spef > $(FINAL)/tdc_chip_slow.spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 0.88 PF/' $(FINAL)/tdc_chip.spef > $(FINAL)/tdc_chip_fast.spef
	grep -q "C_UNIT 1.12 PF" $(FINAL)/tdc_chip_slow.spef && grep -q "C_UNIT 0.88 PF" $(FINAL)/tdc_chip_fast.spef

# Join every net's wire as a reader of the DEF sees it: extract from the DEF, and where a net's pins
# come out in more than one piece, move its paths after the statements that give their start points,
# which keeps every shape; a net still split then fails the step
.PHONY: def-joined
def-joined:
	DEF=$(FINAL)/tdc_chip.def SPEF=$(FINAL)/def_check.spef RCX_RULES=$(RCX_RULES) openroad -no_init -exit -threads $(THREADS) \
		flow/def_extract.tcl > $(FINAL)/def_check.log 2>&1 || { tail -5 $(FINAL)/def_check.log; exit 1; }
	python3 flow/def_joined.py $(FINAL)/def_check.spef > $(FINAL)/def_joined.txt; tail -n 1 $(FINAL)/def_joined.txt
	nets=$$(sed -n 's/^DEF split: //p' $(FINAL)/def_joined.txt); \
	if [ -n "$$nets" ]; then \
		python3 flow/def_wire_order.py $(FINAL)/tdc_chip.def $$nets && \
		DEF=$(FINAL)/tdc_chip.def SPEF=$(FINAL)/def_check.spef RCX_RULES=$(RCX_RULES) openroad -no_init -exit \
			-threads $(THREADS) flow/def_extract.tcl > $(FINAL)/def_check.log 2>&1 && \
		python3 flow/def_joined.py $(FINAL)/def_check.spef > $(FINAL)/def_joined.txt; tail -n 1 $(FINAL)/def_joined.txt; \
		! grep -q "^DEF split:" $(FINAL)/def_joined.txt; \
	fi
	rm -f $(FINAL)/def_check.spef

# Final timing, each mode at each corner on its own parasitics
$(REPORTS)/final_timing.txt: $(FINAL)/tdc_chip.def flow/final_timing.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(REPORTS)
	rm -f $@.new
	for corner in slow fast; do for mode in func shift; do \
		CORNER=$$corner MODE=$$mode ODB=$(FINAL)/tdc_chip.odb SPEF=$(FINAL)/tdc_chip_$$corner.spef \
			REPORT=$(REPORTS)/final_$${mode}_$$corner.txt $(LAYOUT_EXE) -no_init -exit -threads $(THREADS) \
			flow/final_timing.tcl > $(REPORTS)/final_$${mode}_$$corner.log 2>&1 || exit 1; \
		grep "^Timing:" $(REPORTS)/final_$${mode}_$$corner.log | tee -a $@.new; \
	done; done
	mv $@.new $@

# Break the uplink window down at each corner on the final layout
uplink-budget: $(FINAL)/tdc_chip.def flow/uplink_budget.tcl constraints/func.sdc
	@mkdir -p $(REPORTS)
	for corner in slow fast; do \
		CORNER=$$corner ODB=$(FINAL)/tdc_chip.odb SPEF=$(FINAL)/tdc_chip_$$corner.spef $(LAYOUT_EXE) -no_init -exit \
			-threads $(THREADS) flow/uplink_budget.tcl > $(REPORTS)/uplink_budget_$$corner.log 2>&1; status=$$?; \
		grep "^Uplink budget" $(REPORTS)/uplink_budget_$$corner.log; [ $$status -eq 0 ] || exit 1; \
	done

# Hold the routed trees to their targets at each corner, on that corner's parasitics
$(REPORTS)/final_clock.checked: $(FINAL)/tdc_chip.def flow/clock_report.tcl
	failed=0; for corner in slow fast; do \
		CORNER=$$corner ODB=$(FINAL)/tdc_chip.odb SPEF=$(FINAL)/tdc_chip_$$corner.spef $(LAYOUT_EXE) -no_init -exit \
			-threads $(THREADS) flow/clock_report.tcl > $(REPORTS)/final_clock_$$corner.log 2>&1 || failed=1; \
		grep -E "^Clock: $$corner (core|worst|SRAM|link)|CHECK FAIL" $(REPORTS)/final_clock_$$corner.log; \
	done; [ $$failed -eq 0 ]
	touch $@

# GDS: the flow's merge of the final DEF with the cells' layouts, the kit's seal ring, and fill.
# Activ, GatPoly and Metal2 to Metal5 take the tiles instead of the kit's fill. The kit's Activ and
# GatPoly step takes over 30 minutes and 17 GB here, and once kept off the pad ring and SRAMs it
# leaves GatPoly under 15%. Its Metal2 to Metal5 fill leaves 800 um windows west of the SRAMs under 25%.
# An ECO merges in a flow variant of its own and may draw more no-fill markers.
GDS_VARIANT = base
GDS_RESULTS = $(WORK)/results/ihp-sg13g2/tdc_chip/$(GDS_VARIANT)
FILL_MARKER_ARGS = -rd hard_cells=1
$(FINAL)/tdc_chip.gds: $(FINAL)/tdc_chip.def flow/fill_markers.py flow/fill.py
	@mkdir -p $(GDS_RESULTS) $(WORK)/logs/ihp-sg13g2/tdc_chip/$(GDS_VARIANT)
	cp $(FINAL)/tdc_chip.def $(GDS_RESULTS)/6_final.def
	$(ORFS) FLOW_VARIANT=$(GDS_VARIANT) do-gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py \
		-rd width=$$(cut -d' ' -f1 $(FINAL)/die.txt) -rd height=$$(cut -d' ' -f2 $(FINAL)/die.txt) \
		-rd input=$(GDS_RESULTS)/6_final.gds -rd output=$(FINAL)/tdc_chip_sealed.gds > $(FINAL)/seal.log 2>&1 \
		|| { tail $(FINAL)/seal.log; exit 1; }
	klayout -zz -r flow/fill_markers.py -rd input=$(FINAL)/tdc_chip_sealed.gds -rd output=$(FINAL)/tdc_chip_marked.gds \
		-rd keepout="$$(cat $(FINAL)/keepout.txt)" $(FILL_MARKER_ARGS) > $(FINAL)/fill.log 2>&1 \
		|| { tail $(FINAL)/fill.log; exit 1; }
	started=$$(date +%s); PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
		klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd output_file=$(abspath $(FINAL)/tdc_chip_kit_fill.gds) \
		$(FINAL)/tdc_chip_marked.gds > $(FINAL)/kit_fill.log 2>&1 || { tail $(FINAL)/kit_fill.log; exit 1; }; \
		echo "Fill: the kit's Metal1 to TopMetal2 fill took $$(( $$(date +%s) - started )) s" >> $(FINAL)/fill.log
	klayout -zz -r flow/fill.py -rd input=$(FINAL)/tdc_chip_kit_fill.gds -rd output=$(FINAL)/tdc_chip_filled.gds \
		-rd layers="Activ GatPoly Metal2 Metal3 Metal4 Metal5" >> $(FINAL)/fill.log 2>&1 \
		|| { tail $(FINAL)/fill.log; exit 1; }
	grep "^Fill:" $(FINAL)/fill.log
	rm $(FINAL)/tdc_chip_marked.gds $(FINAL)/tdc_chip_kit_fill.gds
	mv $(FINAL)/tdc_chip_filled.gds $@

# Hold the GDS to the keep-out, to the kit's density rules and, where the markers cover the hard
# cells, to no fill inside them
HARD_CELL_CHECK = 1
$(REPORTS)/gds.checked: $(FINAL)/tdc_chip.gds flow/keepout_check.py flow/density_report.py flow/hard_cell_check.py
	klayout -zz -r flow/keepout_check.py -rd input=$< -rd keepout="$$(cat $(FINAL)/keepout.txt)" \
		> $(REPORTS)/keepout_check.log 2>&1; status=$$?; cat $(REPORTS)/keepout_check.log; [ $$status -eq 0 ]
	$(if $(HARD_CELL_CHECK),$(MAKE) --no-print-directory check-hard-cells)
	rm -rf $(FINAL)/density
	python3 $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(abspath $<) --topcell=tdc_chip \
		--run_dir=$(abspath $(FINAL)/density) --density_only --density_thr=$(THREADS) > $(REPORTS)/density.log 2>&1
	python3 flow/density_report.py $(FINAL)/density > $(REPORTS)/density.txt; status=$$?; \
		cat $(REPORTS)/density.txt; [ $$status -eq 0 ]
	touch $@

# Fill shapes inside SRAMs, pad cells, corners, pad fillers and bond pads, with nothing made first
.PHONY: check-hard-cells
check-hard-cells:
	@mkdir -p $(CHECKS)
	klayout -zz -r flow/hard_cell_check.py -rd input=$(FINAL)/tdc_chip.gds > $(CHECKS)/hard_cell_check.log 2>&1; \
		status=$$?; cat $(CHECKS)/hard_cell_check.log; [ $$status -eq 0 ]

# Hand-off views, pin list and its check
include flow/handoff.mk

# Pictures: the routed layout, the clock trees after CTS by branch kind, and the congestion of
# global routing over the placed tree. The placement picture has its own rule above.
$(REPORTS)/route.png: $(FINAL)/tdc_chip.def flow/picture.tcl flow/picture_routed.tcl
	@mkdir -p $(REPORTS)
	DEF=$(FINAL)/tdc_chip.def DRAW=picture_routed.tcl IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit \
		-threads $(THREADS) flow/picture.tcl > $(REPORTS)/route_picture.log 2>&1 || { tail -5 $(REPORTS)/route_picture.log; exit 1; }

$(RESULTS)/4_cts.def: $(RESULTS)/4_cts.odb flow/write_def.tcl
	@mkdir -p $(REPORTS)
	ODB=$< DEF=$@ $(LAYOUT_EXE) -no_init -exit flow/write_def.tcl > $(REPORTS)/write_def_cts.log 2>&1 \
		|| { tail -5 $(REPORTS)/write_def_cts.log; exit 1; }

$(REPORTS)/clock.png: $(RESULTS)/4_cts.def flow/picture.tcl flow/picture_clock.tcl
	DEF=$< DRAW=picture_clock.tcl IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(THREADS) \
		flow/picture.tcl > $(REPORTS)/clock_picture.log 2>&1 || { tail -5 $(REPORTS)/clock_picture.log; exit 1; }
	grep "^Clock picture:" $(REPORTS)/clock_picture.log

$(REPORTS)/congestion.png: $(RESULTS)/4_cts.def flow/congestion.tcl flow/picture_congestion.tcl flow/fastroute.tcl
	DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(THREADS) \
		flow/congestion.tcl > $(REPORTS)/congestion.log 2>&1 || { tail -5 $(REPORTS)/congestion.log; exit 1; }

clean-flow:
	rm -rf $(BUILD)/orfs $(BUILD)/synth $(SIGNATURES) $(REPORTS)

FORCE:
include checks/checks.mk
include flow/revision.mk
