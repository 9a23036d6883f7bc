# Release 2.1: the interface ECO on the spare cells of the routed layout of release 2.0

ECO := build/eco
ECO_SOURCES := $(ECO)/src
ECO_PATCH := eco/interface_faults.patch
ECO_SYNTH_DIR := $(ECO)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/tdc_chip.v
ECO_RESULTS := $(ECO)/results
ECO_LIBS = $(foreach lib,sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C,$(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(lib).lib) \
	$(foreach macro,RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist, \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

# The rules of release 2.0 from the final stage on, pointed at the ECO's folders
ECO_MAKE = $(MAKE) --no-print-directory FINAL=$(ECO)/final REPORTS=$(ECO)/reports CHECKS=$(ECO)/checks \
	HANDOFF=$(ECO)/handoff SCAN_SHIFT=$(ECO)/scan_shift PIN_CHECKS=$(ECO)/pins \
	ROUTED_ODB=$(ECO_RESULTS)/5_eco.odb ROUTED_CHECKED=$(ECO)/reports/eco_route.checked GDS_VARIANT=eco2

.PHONY: eco-sources eco-bench-only eco-synth eco-diff eco-route eco-final eco-picture eco-handoff
.PHONY: eco-signoff-run eco-signoff-run-133 eco-target-checks check-eco-layers

# Copy the RTL, model and bench, and apply the patch to the copy
eco-sources: $(ECO)/design.json

$(ECO)/design.json: $(wildcard rtl/*.v) $(wildcard tb/*) $(wildcard model/*) $(ECO_PATCH) design.json \
		designs/tdc_chip_133.json eco/design.py
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl model tb $(ECO_SOURCES)/
	patch -p1 -s -d $(ECO_SOURCES) < $(ECO_PATCH)
	python3 eco/design.py designs/tdc_chip_133.json $(ECO_SOURCES) > $(ECO)/design_133.json
	python3 eco/design.py design.json $(ECO_SOURCES) > $@

# The patch's bench and model with the RTL of release 2.0, which the new checks must fail
eco-bench-only: $(ECO)/design.json
	cp rtl/*.v $(ECO_SOURCES)/rtl/
	@echo "eco-bench-only: $(ECO_SOURCES) holds the patched bench and model with the RTL of release 2.0"

# Synthesis of the patched copy, with the synthesis script of release 2.0
$(SIGNATURES)/eco_synth.sig: $(ECO)/design.json FORCE
	$(call sign,$(ECO_SOURCES)/rtl/*.v constraints/func.sdc $(SYNTHESIS_SCRIPT) tools/tools.mk,$(SYNTHESIS_EXE) $(THREADS))

$(ECO_NETLIST): $(SIGNATURES)/eco_synth.sig
	@mkdir -p $(ECO_SYNTH_DIR)
	@echo "Synthesizing $(ECO_SOURCES)/rtl into $@"
	$(SYNTHESIZE) $(ECO_SOURCES)/rtl $(ECO_SYNTH_DIR) $(THREADS) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }

eco-synth: $(ECO_NETLIST)

# Registers and ports whose function differs between the synthesis of release 2.0 and that of the
# patch, by simulation on random states and on states that walk the register address through
# every value with a register read and a table read
ECO_DIFF_CASES = --enumerate='u_core.u_link_rx.command_address?[0-7]?*' \
	--set='u_core.u_link_rx.command_valid*/Q=1' --set='u_core.u_registers.state*/Q=0' \
	--set='u_core.u_correction.host_read_returned*/Q=0' --set='u_core.u_link_rx.opcode_code?0?*=0'
ECO_DIFF_READ = --set='u_core.u_link_rx.opcode_code?1?*=1' --set='u_core.u_link_rx.opcode_code?2?*=0'
ECO_DIFF_FETCH = --set='u_core.u_link_rx.opcode_code?1?*=0' --set='u_core.u_link_rx.opcode_code?2?*=1'

$(ECO)/netlist_diff.txt: $(NETLIST) $(ECO_NETLIST) flow/eco_diff.py
	for cases in "" "$(ECO_DIFF_CASES) $(ECO_DIFF_READ)" "$(ECO_DIFF_CASES) $(ECO_DIFF_FETCH)"; do \
		echo "Cases: $${cases:-random}"; \
		eval python3 flow/eco_diff.py diff $(NETLIST) $(ECO_NETLIST) $(ECO_LIBS) $$cases || exit 1; \
	done > $@.new
	mv $@.new $@
	grep "differs\|^Netlist difference" $@

eco-diff: $(ECO)/netlist_diff.txt

# The ECO on the routed database of release 2.0: spare cells rewired, their nets routed again
$(ECO_RESULTS)/5_eco.odb: $(FINAL)/tdc_chip.def $(ECO)/netlist_diff.txt flow/eco_interface.tcl flow/fastroute.tcl
	@mkdir -p $(ECO_RESULTS)
	rm -f $@
	START_ODB=$(FINAL)/tdc_chip.odb ECO_DIR=$(ECO_RESULTS) FASTROUTE_TCL=flow/fastroute.tcl \
		$(LAYOUT_EXE) -no_init -exit -threads $(THREADS) flow/eco_interface.tcl \
		> $(ECO_RESULTS)/eco.log 2>&1 || { grep -B5 -i "error" $(ECO_RESULTS)/eco.log | tail -20; exit 1; }
	grep "^ECO:" $(ECO_RESULTS)/eco.log
	test -f $@

# Hold the ECO's netlist to the synthesis of the patch, by the same simulation
$(ECO)/reports/eco_function.txt: $(ECO_RESULTS)/5_eco.odb $(ECO_NETLIST) flow/eco_diff.py flow/write_netlist.tcl
	@mkdir -p $(ECO)/reports
	ODB=$(ECO_RESULTS)/5_eco.odb NETLIST=$(ECO_RESULTS)/eco.v $(LAYOUT_EXE) -no_init -exit flow/write_netlist.tcl \
		> $(ECO)/reports/eco_netlist.log 2>&1 || { tail -5 $(ECO)/reports/eco_netlist.log; exit 1; }
	for cases in "" "$(ECO_DIFF_CASES) $(ECO_DIFF_READ)" "$(ECO_DIFF_CASES) $(ECO_DIFF_FETCH)"; do \
		echo "Cases: $${cases:-random}"; \
		eval python3 flow/eco_diff.py diff $(ECO_RESULTS)/eco.v $(ECO_NETLIST) $(ECO_LIBS) $$cases || exit 1; \
	done > $@.new
	! grep "differs" $@.new | grep -v "port:scan_out"
	mv $@.new $@
	@echo "ECO function: the ECO's netlist equals the patch's synthesis on every compared state but the scan outputs"

$(ECO)/reports/eco_route.checked: $(ECO_RESULTS)/5_eco.odb $(ECO)/reports/eco_function.txt flow/check_route.tcl
	@mkdir -p $(ECO)/reports
	ODB=$(ECO_RESULTS)/5_eco.odb REPORTS_DIR=$(ECO)/reports ROUTER_REPORT=$(ECO_RESULTS)/eco_drc.rpt \
		$(LAYOUT_EXE) -no_init -exit -threads $(THREADS) flow/check_route.tcl \
		> $(ECO)/reports/check_route.log 2>&1; status=$$?; \
		grep -E "^Route: [0-9]+ markers|^Route: no|^Route: nothing|^Route: signals|CHECK FAIL" $(ECO)/reports/check_route.log; \
		[ $$status -eq 0 ]
	touch $@

eco-route: $(ECO)/reports/eco_route.checked

# Final database, timing, trees, GDS and its checks, as for release 2.0
eco-final: $(ECO)/reports/eco_route.checked $(ECO_NETLIST)
	$(ECO_MAKE) final $(ECO)/final/tdc_chip_signoff.odb

# Pictures of the changed area and of the whole chip
$(ECO)/reports/eco_area.png: $(ECO)/final/tdc_chip.def flow/picture.tcl flow/picture_eco.tcl
	DEF=$(ECO)/final/tdc_chip.def DRAW=picture_eco.tcl IMAGE=$@ ECO_CHANGES=$(ECO_RESULTS)/eco_changes.txt \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(THREADS) flow/picture.tcl \
		> $(ECO)/reports/eco_picture.log 2>&1 || { tail -5 $(ECO)/reports/eco_picture.log; exit 1; }

eco-picture: $(ECO)/reports/eco_area.png

# Hand-off views, from the ECO's layout
eco-handoff: eco-final
	$(ECO_MAKE) handoff-views

# Sign-off of the ECO at each grade, then the own target checks on its layout
eco-signoff-run: eco-final eco-picture eco-handoff
	signoff run signoff/tdc_chip_eco2.toml --out build/signoff/tdc_chip_eco2 -j $(THREADS) $(SIGNOFF_FLAGS)

eco-signoff-run-133: eco-final eco-picture eco-handoff
	signoff run signoff/tdc_chip_133_eco2.toml --out build/signoff/tdc_chip_133_eco2 -j $(THREADS) $(SIGNOFF_FLAGS)

# GDS layers that the ECO changes against release 2.0's, by digest of each layer and datatype; the same
# comparison must fail when Metal5 is not allowed to change
ECO_MASKS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
check-eco-layers:
	@mkdir -p $(ECO)/checks
	klayout -zz -r checks/gds_layers.py -rd before=$(FINAL)/tdc_chip.gds -rd after=$(ECO)/final/tdc_chip.gds \
		-rd may_change="$(ECO_MASKS)" > $(ECO)/checks/gds_layers.log 2>&1; status=$$?; \
		grep -E "changed|GDS LAYERS" $(ECO)/checks/gds_layers.log; [ $$status -eq 0 ]
	@if klayout -zz -r checks/gds_layers.py -rd before=$(FINAL)/tdc_chip.gds -rd after=$(ECO)/final/tdc_chip.gds \
		-rd may_change="$(filter-out Metal5,$(ECO_MASKS))" > $(ECO)/checks/gds_layers_fault.log 2>&1; then \
		echo "check-eco-layers: FAIL, a change on Metal5 was not refused"; exit 1; fi
	@grep "GDS LAYERS FAIL" $(ECO)/checks/gds_layers_fault.log
	@echo "check-eco-layers: PASS, and a Metal5 change is refused where Metal5 may not change"

eco-target-checks: eco-final
	$(ECO_MAKE) check-line-delay check-clocks check-pins check-pins-fault scan-shift-final reset-xcheck-final uplink-budget
	@mkdir -p $(ECO)/checks
	ODB=$(ECO)/final/tdc_chip.odb $(LAYOUT_EXE) -no_init -exit checks/spares.tcl > $(ECO)/checks/spares.log 2>&1; status=$$?; \
		grep -E "^Spares:|^FAIL|SPARES CHECK" $(ECO)/checks/spares.log; [ $$status -eq 0 ]
	$(MAKE) --no-print-directory check-eco-layers
	@echo "ECO target checks passed"
