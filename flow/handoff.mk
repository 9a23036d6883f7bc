# Hand-off views

HANDOFF_CORNERS := slow typ fast
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,tdc_chip.gds tdc_chip.lef tdc_chip.v tdc_chip_physical.v func.sdc func_117.sdc shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),tdc_chip_$(corner).spef tdc_chip_$(corner).lib))

.PHONY: handoff-views
handoff-views: $(HANDOFF)/manifest.txt

# Views of both dies, each in its own build folder
handoff:
	$(MAKE) --no-print-directory DIE=chip handoff-views
	$(MAKE) --no-print-directory DIE=compact handoff-views

# Layout with seal ring and fill, once it has passed its keep-out and density checks
$(HANDOFF)/tdc_chip.gds: $(FINAL)/tdc_chip.gds $(REPORTS)/gds.checked
	@mkdir -p $(HANDOFF)
	cp $< $@

# Abstract
$(HANDOFF)/tdc_chip.lef: $(FINAL)/tdc_chip.def flow/handoff_lef.tcl
	@mkdir -p $(HANDOFF)
	ODB=$(FINAL)/tdc_chip.odb LEF=$@ $(LAYOUT_EXE) -no_init -exit flow/handoff_lef.tcl > $(HANDOFF)/lef.log 2>&1 \
		|| { tail $(HANDOFF)/lef.log; exit 1; }
	@grep "^Handoff:" $(HANDOFF)/lef.log

# Netlists with and without the physical cells, from one session
$(HANDOFF)/tdc_chip.v $(HANDOFF)/tdc_chip_physical.v &: $(FINAL)/tdc_chip.def flow/handoff_netlist.tcl
	@mkdir -p $(HANDOFF)
	ODB=$(FINAL)/tdc_chip.odb NETLIST=$(HANDOFF)/tdc_chip.v PHYSICAL_NETLIST=$(HANDOFF)/tdc_chip_physical.v \
		$(LAYOUT_EXE) -no_init -exit -threads $(THREADS) flow/handoff_netlist.tcl > $(HANDOFF)/netlist.log 2>&1 \
		|| { tail $(HANDOFF)/netlist.log; exit 1; }
	@grep "^Handoff:" $(HANDOFF)/netlist.log

# Parasitics: the extraction at typical, and its copies scaled for the slow and fast corners
$(HANDOFF)/tdc_chip_typ.spef: $(FINAL)/tdc_chip.def
	@mkdir -p $(HANDOFF)
	cp $(FINAL)/tdc_chip.spef $@

$(HANDOFF)/tdc_chip_slow.spef $(HANDOFF)/tdc_chip_fast.spef: $(HANDOFF)/tdc_chip_%.spef: $(FINAL)/tdc_chip.def
	@mkdir -p $(HANDOFF)
	cp $(FINAL)/tdc_chip_$*.spef $@

# Constraints of each mode and grade, as the sign-off reads them
$(HANDOFF)/func.sdc $(HANDOFF)/func_117.sdc $(HANDOFF)/shift.sdc: $(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(HANDOFF)
	cp $< $@

# Corners' libraries, against which each model's supply voltages are checked
PLATFORM_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CELL_CORNER_slow = slow_1p08V_125C
CELL_CORNER_typ = typ_1p20V_25C
CELL_CORNER_fast = fast_1p32V_m40C
PAD_CORNER_slow = slow_1p08V_3p0V_125C
PAD_CORNER_typ = typ_1p2V_3p3V_25C
PAD_CORNER_fast = fast_1p32V_3p6V_m40C

# Timing model per corner, each in a session of its own. A model must not carry the board's
# driver, which names the slow library, so those lines are taken out of its constraints.
$(HANDOFF)/tdc_chip_%.lib: $(HANDOFF)/tdc_chip_%.spef $(FINAL)/tdc_chip.def flow/handoff_model.tcl constraints/func.sdc
	@mkdir -p $(HANDOFF)
	sed '/^set_driving_cell/d' constraints/func.sdc > $(HANDOFF)/model_$*.sdc
	CORNER=$* ODB=$(FINAL)/tdc_chip.odb SDC=$(HANDOFF)/model_$*.sdc SPEF=$< LIBERTY=$@ \
		$(LAYOUT_EXE) -no_init -exit -threads $(THREADS) flow/handoff_model.tcl > $(HANDOFF)/model_$*.log 2>&1 \
		|| { tail $(HANDOFF)/model_$*.log; exit 1; }
	@grep "^Handoff:" $(HANDOFF)/model_$*.log
	rm $(HANDOFF)/model_$*.sdc
	python3 checks/model_voltage.py $@ $(PLATFORM_LIBS)/sg13g2_stdcell_$(CELL_CORNER_$*).lib \
		$(PLATFORM_LIBS)/sg13g2_io_$(PAD_CORNER_$*).lib || { mv $@ $@.refused; exit 1; }

# Manifest of the set, with the commit it was built from; it is rewritten on every call,
# because the state of the tree can change without any view changing
$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS) FORCE
	@echo "Writing the manifest of $(HANDOFF)"
	{ echo "tdc_chip hand-off views, $(DIE) die"; \
	  echo "commit $$(git rev-parse HEAD)"; \
	  echo "layout $(FINAL)/tdc_chip.def"; \
	  changes=$$(git status --porcelain); \
	  if [ -n "$$changes" ]; then echo "The tree was dirty, with these changes against the commit:"; echo "$$changes" | sed 's/^/    /'; \
	  else echo "The tree was clean."; fi; \
	  echo; echo "sha256 of each file:"; \
	  cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_VIEWS)); } > $@.new
	mv $@.new $@
	@echo "Manifest: $(words $(HANDOFF_VIEWS)) files and the commit"

# Pin list against the final layout's pads, and the same check on a copy with two pads swapped.
# Neither target makes the layout first, so that the checks can run on what is built.
PIN_CHECKS := $(BUILD)/pins
.PHONY: check-pins check-pins-fault plant-swapped-pads
check-pins:
	python3 checks/pin_list.py doc/pin_list.csv $(FINAL)/tdc_chip.def

check-pins-fault:
	@mkdir -p $(PIN_CHECKS)
	python3 tests/cases/swap_pads.py $(FINAL)/tdc_chip.def $(PIN_CHECKS)/swapped.def pad_02_hit_0 pad_03_hit_1
	@if python3 checks/pin_list.py doc/pin_list.csv $(PIN_CHECKS)/swapped.def > $(PIN_CHECKS)/swapped.log 2>&1; then \
		cat $(PIN_CHECKS)/swapped.log; echo "check-pins-fault: FAIL, the swapped pads were not found"; exit 1; fi
	@grep -E "^(MISMATCH|FAIL)" $(PIN_CHECKS)/swapped.log
	@echo "check-pins-fault: PASS, the check refused the swapped pads"
	rm -f $(PIN_CHECKS)/swapped.def

# Swap the same two pads in the final DEF itself, for a copy of the project that must fail check-pins
plant-swapped-pads:
	python3 tests/cases/swap_pads.py $(FINAL)/tdc_chip.def $(FINAL)/tdc_chip_swapped.def pad_02_hit_0 pad_03_hit_1
	mv $(FINAL)/tdc_chip_swapped.def $(FINAL)/tdc_chip.def

# Budget sheet from a whole sign-off run's output, named by RUN (for example RUN="run 16")
BUDGET_RUN_DIR ?= $(SIGNOFF_OUT)
.PHONY: budget-sheet
budget-sheet:
	@test -n "$(RUN)" || { echo "budget-sheet: FAIL, name the run with RUN=..."; exit 1; }
	python3 checks/budget_sheet.py $(BUDGET_RUN_DIR) "$(RUN)" --output doc/budget_sheet.rst

# Bond pad centres of both dies, for the bond diagram, from their final layouts
BOND_PADS_RUN ?= the layouts of the working tree
.PHONY: bond-pads
bond-pads:
	python3 flow/bond_pads.py doc/pin_list.csv build/flow/final/tdc_chip.def build/compact/final/tdc_chip.def \
		"$(BOND_PADS_RUN)" > doc/bond_pads.rst.new
	mv doc/bond_pads.rst.new doc/bond_pads.rst
