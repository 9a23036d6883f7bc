# Release 1.1: the frame-abort ECO on the routed layout of release 1.0

ECO := build/eco
ECO_SOURCES := $(ECO)/src
ECO_PATCH := eco/frame_abort.patch
ECO_SYNTH_DIR := $(ECO)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/tdc_chip.v
ECO_RESULTS := $(ECO)/results
RELEASE_FINAL := $(BUILD)/final
ECO_LIBS = $(foreach lib,sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C,$(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(lib).lib) \
	$(foreach macro,RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist, \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

# The rules of release 1.0 from the final stage on, pointed at the ECO's folders
ECO_MAKE = $(MAKE) --no-print-directory FINAL=$(ECO)/final REPORTS=$(ECO)/reports CHECKS=$(ECO)/checks \
	HANDOFF=$(ECO)/handoff SCAN_SHIFT=$(ECO)/scan_shift PIN_CHECKS=$(ECO)/pins \
	ROUTED_ODB=$(ECO_RESULTS)/5_eco.odb ROUTED_CHECKED=$(ECO)/reports/eco_route.checked \
	GDS_VARIANT=eco1 FILL_MARKER_ARGS="-rd hard_cells=1" HARD_CELL_CHECK=1 \
	SIGNOFF_CONFIG=signoff/tdc_chip_eco1.toml SIGNOFF_OUT=build/signoff/tdc_chip_eco1

# Release 1.0's database as its own commit builds it. RELEASE_CHECKOUT is a checkout of commit
# 6b0969d in which make final has run; the sums of its views are written to eco/ and this
# build is held to them.
RELEASE_VIEWS = build/flow/synth/tdc_chip.v build/flow/final/tdc_chip.def build/flow/final/tdc_chip.v \
	build/flow/final/tdc_chip.spef
.PHONY: release-sums check-release-1.0
release-sums:
	test -n "$(RELEASE_CHECKOUT)"
	{ echo "# Written by make release-sums from a checkout of commit $$(git -C $(RELEASE_CHECKOUT) rev-parse --short HEAD) after make final"; \
	  cd $(RELEASE_CHECKOUT) && sha256sum $(RELEASE_VIEWS); } > eco/release_1_0.sha256

check-release-1.0:
	sha256sum -c eco/release_1_0.sha256

.PHONY: eco-sources eco-bench-only eco-synth eco-route eco-final eco-signoff eco-signoff-run eco-target-checks
.PHONY: eco-picture handoff

# Copy the RTL and the bench, and apply the patch to the copy
eco-sources: $(ECO)/design.json

$(ECO)/design.json: $(wildcard rtl/*.v) $(wildcard tb/*) $(ECO_PATCH) design.json eco/design.py
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	patch -p1 -s -d $(ECO_SOURCES) < $(ECO_PATCH)
	python3 eco/design.py design.json $(ECO_SOURCES) > $@

# The patch's bench with the RTL of release 1.0, which the new check must fail
eco-bench-only: $(ECO)/design.json
	cp rtl/*.v $(ECO_SOURCES)/rtl/
	@echo "eco-bench-only: $(ECO_SOURCES) holds the patched bench and the RTL of release 1.0"

# Synthesis of the patched copy, with the synthesis script of release 1.0
$(SIGNATURES)/eco_synth.sig: $(ECO)/design.json FORCE
	$(call sign,$(ECO_SOURCES)/rtl/*.v constraints/func.sdc $(SYNTHESIS_SCRIPT) tools/tools.mk,$(SYNTHESIS_EXE) $(THREADS))

$(ECO_NETLIST): $(SIGNATURES)/eco_synth.sig
	@mkdir -p $(ECO_SYNTH_DIR)
	@echo "Synthesizing $(ECO_SOURCES)/rtl into $@"
	$(SYNTHESIZE) $(ECO_SOURCES)/rtl $(ECO_SYNTH_DIR) $(THREADS) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }

eco-synth: $(ECO_NETLIST)

# Registers whose fan-in differs between the synthesis of release 1.0 and that of the patch
$(ECO)/netlist_diff.txt: $(NETLIST) $(ECO_NETLIST) flow/eco_diff.py
	python3 flow/eco_diff.py $(NETLIST) $(ECO_NETLIST) $(ECO_LIBS) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	grep "^Netlist difference" $@

# The ECO on the routed database of release 1.0: one gate in filler sites, its nets routed again
$(ECO_RESULTS)/5_eco.odb: $(RELEASE_FINAL)/tdc_chip.def $(ECO)/netlist_diff.txt flow/eco_frame_abort.tcl flow/fastroute.tcl
	@mkdir -p $(ECO_RESULTS)
	rm -f $@
	START_ODB=$(RELEASE_FINAL)/tdc_chip.odb ECO_DIR=$(ECO_RESULTS) NETLIST_DIFF=$(ECO)/netlist_diff.txt \
		FASTROUTE_TCL=flow/fastroute.tcl $(LAYOUT_EXE) -no_init -exit -threads $(THREADS) flow/eco_frame_abort.tcl \
		> $(ECO_RESULTS)/eco.log 2>&1 || { grep -B5 -i "error" $(ECO_RESULTS)/eco.log | tail -20; exit 1; }
	grep "^ECO:" $(ECO_RESULTS)/eco.log | grep -v "reached, not listed"
	test -f $@

$(ECO)/reports/eco_route.checked: $(ECO_RESULTS)/5_eco.odb flow/check_route.tcl
	@mkdir -p $(ECO)/reports
	ODB=$(ECO_RESULTS)/5_eco.odb REPORTS_DIR=$(ECO)/reports ROUTER_REPORT=$(ECO_RESULTS)/eco_drc.rpt \
		$(LAYOUT_EXE) -no_init -exit -threads $(THREADS) flow/check_route.tcl \
		> $(ECO)/reports/check_route.log 2>&1; status=$$?; \
		grep -E "^Route: [0-9]+ markers|^Route: no|^Route: nothing|^Route: signals|CHECK FAIL" $(ECO)/reports/check_route.log; \
		[ $$status -eq 0 ]
	touch $@

eco-route: $(ECO)/reports/eco_route.checked

# Final database, timing, trees, GDS and its checks, as for release 1.0
eco-final: $(ECO)/reports/eco_route.checked $(ECO_NETLIST)
	$(ECO_MAKE) final $(ECO)/final/tdc_chip_signoff.odb

# Picture of the changed area
$(ECO)/reports/eco_area.png: $(ECO)/final/tdc_chip.def flow/picture.tcl flow/picture_eco.tcl
	DEF=$(ECO)/final/tdc_chip.def DRAW=picture_eco.tcl IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit \
		-threads $(THREADS) flow/picture.tcl > $(ECO)/reports/eco_picture.log 2>&1 || { tail -5 $(ECO)/reports/eco_picture.log; exit 1; }

eco-picture: $(ECO)/reports/eco_area.png

# Hand-off views, from the ECO's layout
handoff: eco-final
	$(ECO_MAKE) handoff-views

# Sign-off of the ECO, then the own target checks on its layout
eco-signoff-run: $(SIGNOFF_ODB) eco-final eco-picture handoff
	signoff run signoff/tdc_chip_eco1.toml --out build/signoff/tdc_chip_eco1 -j $(THREADS) $(SIGNOFF_FLAGS)

eco-target-checks: eco-final
	$(ECO_MAKE) check-line-delay check-clocks check-pins check-pins-fault scan-shift-final reset-xcheck-final uplink-budget
	@echo "ECO target checks passed"

eco-signoff:
	status=0; $(MAKE) --no-print-directory eco-signoff-run || status=1; \
	$(MAKE) --no-print-directory eco-target-checks || status=1; exit $$status
