# Project checks and continuous integration

include $(TOOL_RULES)
include tests/scan_shift.mk

# Set per die and not taken from the environment, since the make of both dies exports its own
CHECKS := $(BUILD)/checks
export CHECKS
ifeq ($(DIE),compact)
LEVEL := tdc_chip_compact
else
LEVEL := tdc_chip
endif
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_CONFIG_133 := signoff/$(LEVEL)_133.toml
PLACED_DEF := $(RESULTS)/3_place.def

.PHONY: check-floorplan check-outline signoff-function signoff-early ci

# Hold the frozen outline to the synthesized netlist, and see it refuse a planted drift
check-outline: $(RESULTS)/2_floorplan.odb
	LAYOUT_EXE=$(LAYOUT_EXE) tests/check_outline_drift.sh $(RESULTS)/1_synth.odb

# Hold the floorplan and placement to their targets, and see the check catch planted faults
check-floorplan: $(REPORTS)/place.checked $(REPORTS)/place.png
	@mkdir -p $(CHECKS)
	ODB=$(RESULTS)/2_floorplan.odb STAGE=floorplan CONFIG=flow/config.mk UTILIZATION=$(DIE_UTILIZATION) $(LAYOUT_EXE) -no_init -exit checks/floorplan.tcl \
		> $(CHECKS)/floorplan_stage.log 2>&1 || { cat $(CHECKS)/floorplan_stage.log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(CHECKS)/floorplan_stage.log
	ODB=$(RESULTS)/3_place.odb STAGE=placed CONFIG=flow/config.mk $(LAYOUT_EXE) -no_init -exit checks/floorplan.tcl \
		> $(CHECKS)/placed_stage.log 2>&1 || { cat $(CHECKS)/placed_stage.log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(CHECKS)/placed_stage.log
	LAYOUT_EXE=$(LAYOUT_EXE) tests/check_floorplan_faults.sh $(RESULTS)/3_place.odb

# Hold the spare cells to every unit's region, on the placed database or the one given, and see the
# check refuse a region without spares
SPARES_ODB ?= $(RESULTS)/3_place.odb
.PHONY: check-spares
check-spares: $(REPORTS)/place.checked
	@mkdir -p $(CHECKS)
	ODB=$(SPARES_ODB) $(LAYOUT_EXE) -no_init -exit checks/spares.tcl > $(CHECKS)/spares.log 2>&1; status=$$?; \
		grep -E "^Spares:|^FAIL|SPARES CHECK" $(CHECKS)/spares.log; [ $$status -eq 0 ]
	LAYOUT_EXE=$(LAYOUT_EXE) tests/check_spares_fault.sh $(SPARES_ODB)

# Hold the reset trees to what the flow built, on the placed database or the one given, and see the
# check refuse a buffer added to a tree
RESET_TREE_ODB ?= $(RESULTS)/3_place.odb
.PHONY: check-reset-tree reset-report
check-reset-tree: $(REPORTS)/place.checked
	@mkdir -p $(CHECKS)
	ODB=$(RESET_TREE_ODB) $(LAYOUT_EXE) -no_init -exit checks/reset_tree.tcl > $(CHECKS)/reset_tree.log 2>&1; status=$$?; \
		grep -E "^Reset tree:|^FAIL|RESET TREE CHECK" $(CHECKS)/reset_tree.log; [ $$status -eq 0 ]
	LAYOUT_EXE=$(LAYOUT_EXE) tests/check_reset_tree_fault.sh $(RESET_TREE_ODB)

# Reset latency per unit, recovery and removal at each corner on the final layout
reset-report: $(FINAL)/tdc_chip.def
	@mkdir -p $(REPORTS)
	for corner in slow fast; do \
		CORNER=$$corner ODB=$(FINAL)/tdc_chip.odb SPEF=$(FINAL)/tdc_chip_$$corner.spef $(LAYOUT_EXE) -no_init -exit \
			-threads $(THREADS) flow/reset_report.tcl > $(REPORTS)/reset_$$corner.log 2>&1 || { tail -5 $(REPORTS)/reset_$$corner.log; exit 1; }; \
		grep "^Reset:" $(REPORTS)/reset_$$corner.log | tee $(REPORTS)/reset_$$corner.txt; \
	done

# Function sign-off: lock, design, bench, coverage and mutants of tdc_chip at 117.5 MHz, and lock,
# design and bench of the other three levels, side by side
FUNCTION_LEVELS := tdc_chip_133 tdc_chip_compact tdc_chip_compact_133
.PHONY: signoff-function signoff-function-levels
signoff-function:
	signoff run signoff/tdc_chip.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

signoff-function-levels:
	@mkdir -p build/signoff/logs
	status=0; pids=""; \
	for level in $(FUNCTION_LEVELS); do \
		signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/function_$$level \
			> build/signoff/logs/function_$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(FUNCTION_LEVELS); do echo "$$level:"; tail -n 2 build/signoff/logs/function_$$level.log; done; exit $$status

# Constraints and taps on the placed layout
signoff-early: $(REPORTS)/place.png
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early_$(LEVEL)

# The placed layout's checks, on one die
.PHONY: ci-layout
ci-layout: place check-outline check-floorplan check-spares check-reset-tree equivalence-place signoff-early

ci: check-constraints signoff-function signoff-function-levels reset-xcheck
	$(MAKE) --no-print-directory DIE=chip ci-layout
	$(MAKE) --no-print-directory DIE=compact ci-layout
	@echo "ci: 18 passed, 0 failed"

# Whole sign-off of the routed chip, then the project's own target checks
SIGNOFF_ODB := $(FINAL)/tdc_chip_signoff.odb
SIGNOFF_OUT := build/signoff/$(LEVEL)
SIGNOFF_OUT_133 := build/signoff/$(LEVEL)_133
.PHONY: signoff signoff-run target-checks

$(SIGNOFF_ODB): $(FINAL)/tdc_chip.def checks/def_to_odb.tcl
	DEF=$(FINAL)/tdc_chip.def ODB=$@ openroad -no_init -exit checks/def_to_odb.tcl > $(FINAL)/signoff_odb.log 2>&1 \
		|| { tail -5 $(FINAL)/signoff_odb.log; exit 1; }

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff-run: $(SIGNOFF_ODB) final pictures
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS)

.PHONY: signoff-run-133
signoff-run-133: $(SIGNOFF_ODB) final pictures handoff-views
	signoff run $(SIGNOFF_CONFIG_133) --out $(SIGNOFF_OUT_133) -j $(THREADS) $(SIGNOFF_FLAGS)

target-checks: final check-outline check-floorplan scan-shift-final reset-xcheck-final
	$(MAKE) --no-print-directory check-line-delay check-exceptions check-pins check-pins-fault uplink-budget
	$(MAKE) --no-print-directory check-spares SPARES_ODB=$(FINAL)/tdc_chip.odb
	$(MAKE) --no-print-directory check-reset-tree RESET_TREE_ODB=$(FINAL)/tdc_chip.odb
	$(MAKE) --no-print-directory reset-report
	LAYOUT_EXE=$(LAYOUT_EXE) tests/check_line_delay_fault.sh $(FINAL)/tdc_chip.odb $(FINAL)/tdc_chip_fast.spef
	$(MAKE) --no-print-directory check-clocks check-revision
	@echo "target checks passed"

# Sample, core and link clocks of the final layout at each corner
.PHONY: check-clocks
check-clocks:
	@mkdir -p $(CHECKS)
	for corner in slow fast; do \
		CORNER=$$corner ODB=$(FINAL)/tdc_chip.odb SPEF=$(FINAL)/tdc_chip_$$corner.spef $(LAYOUT_EXE) -no_init -exit \
			-threads $(THREADS) flow/clock_report.tcl > $(CHECKS)/clock_$$corner.log 2>&1; status=$$?; \
		grep -E "^Clock: $$corner (core|worst|SRAM|link)|CHECK FAIL" $(CHECKS)/clock_$$corner.log; \
		[ $$status -eq 0 ] || exit 1; \
	done

# The whole run builds both dies side by side, signs each off at 133.33 MHz and at 117.5 MHz, the two
# dies' sign-offs of one grade side by side, then runs the own checks on each die and the revision
# trial on the compact die. It goes on whatever a verdict, and fails if anything failed.
SIGNOFF_JOBS ?= 7
SIGNOFF_LOGS := build/signoff/logs
.PHONY: signoff-views
signoff-views: $(SIGNOFF_ODB) final pictures handoff-views

define signoff_pair
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "Sign-off of $(1) and $(2), side by side"
	status=0; \
	signoff run signoff/$(1).toml --out build/signoff/$(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$(1).log 2>&1 & first=$$!; \
	signoff run signoff/$(2).toml --out build/signoff/$(2) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$(2).log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	tail -n 4 $(SIGNOFF_LOGS)/$(1).log $(SIGNOFF_LOGS)/$(2).log; exit $$status
endef

.PHONY: signoff-views-both signoff-pair-133 signoff-pair-117
signoff-views-both:
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) --no-print-directory DIE=chip signoff-views > $(SIGNOFF_LOGS)/views_chip.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory DIE=compact signoff-views > $(SIGNOFF_LOGS)/views_compact.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	tail -n 4 $(SIGNOFF_LOGS)/views_chip.log $(SIGNOFF_LOGS)/views_compact.log; exit $$status

signoff-pair-133:
	$(call signoff_pair,tdc_chip_133,tdc_chip_compact_133)

signoff-pair-117:
	$(call signoff_pair,tdc_chip,tdc_chip_compact)

signoff:
	status=0; $(MAKE) --no-print-directory signoff-views-both || exit 1; \
	$(MAKE) --no-print-directory signoff-pair-133 || status=1; \
	$(MAKE) --no-print-directory signoff-pair-117 || status=1; \
	$(MAKE) --no-print-directory DIE=chip target-checks || status=1; \
	$(MAKE) --no-print-directory DIE=compact target-checks || status=1; \
	$(MAKE) --no-print-directory DIE=compact revision-trial || status=1; exit $$status

# Four-state reset check of the RTL, and the same check without a reset, which must fail
.PHONY: reset-xcheck
reset-xcheck:
	tools/reset_xcheck.sh $(CHECKS)/reset_xcheck
	tests/check_reset_xcheck_fault.sh

# The same check, and its fault, on the final netlist without the pad ring's physical cells
.PHONY: reset-xcheck-final
reset-xcheck-final: final
	@mkdir -p $(CHECKS)
	ODB=$(FINAL)/tdc_chip.odb NETLIST=$(CHECKS)/final_netlist.v $(LAYOUT_EXE) -no_init -exit -threads $(THREADS) \
		flow/write_netlist.tcl > $(CHECKS)/final_netlist.log 2>&1 || { tail -5 $(CHECKS)/final_netlist.log; exit 1; }
	NETLIST=$(CHECKS)/final_netlist.v tools/reset_xcheck.sh $(CHECKS)/reset_xcheck_final
	NETLIST=$(CHECKS)/final_netlist.v tests/check_reset_xcheck_fault.sh

# Own checks on what is built, with nothing made first, and the faults that the sign-off plants in
# its copy of the project before it runs them
.PHONY: check-line-delay check-outline-netlist check-floorplan-placed check-reset-xcheck check-exceptions
.PHONY: check-spares-placed plant-short-line plant-floorplan-faults plant-cut-chain plant-spares-fault plant-fill-in-sram

check-line-delay:
	@mkdir -p $(CHECKS)
	ODB=$(FINAL)/tdc_chip.odb SPEF=$(FINAL)/tdc_chip_fast.spef $(LAYOUT_EXE) -no_init -exit checks/line_delay.tcl \
		> $(CHECKS)/line_delay.log 2>&1; status=$$?; grep -E "^Line|FIGURE|LINE DELAY" $(CHECKS)/line_delay.log; [ $$status -eq 0 ]

check-outline-netlist:
	@mkdir -p $(CHECKS)/outline
	IO_SEALRING_OFFSET=70 IO_BONDPAD_SIZE=70 IO_LENGTH=180 ODB=$(RESULTS)/1_synth.odb OUTLINE=flow/outline.tcl \
		$(LAYOUT_EXE) -no_init -exit tests/cases/outline_run.tcl > $(CHECKS)/outline/netlist.log 2>&1; status=$$?; \
		grep -h "^Outline:\|^outline:\|derive the outline again" $(CHECKS)/outline/netlist.log; \
		[ $$status -eq 0 ] && grep -q "^outline: DIE_AREA" $(CHECKS)/outline/netlist.log

check-floorplan-placed:
	@mkdir -p $(CHECKS)
	ODB=$(RESULTS)/3_place.odb STAGE=placed CONFIG=flow/config.mk $(LAYOUT_EXE) -no_init -exit checks/floorplan.tcl \
		> $(CHECKS)/placed_stage.log 2>&1; status=$$?; grep -E "^(PASS|FAIL)|FLOORPLAN CHECK" $(CHECKS)/placed_stage.log; \
		[ $$status -eq 0 ]

check-reset-xcheck:
	tools/reset_xcheck.sh $(CHECKS)/reset_xcheck

check-spares-placed:
	@mkdir -p $(CHECKS)
	ODB=$(RESULTS)/3_place.odb $(LAYOUT_EXE) -no_init -exit checks/spares.tcl > $(CHECKS)/spares_placed.log 2>&1; \
		status=$$?; grep -E "^FAIL|SPARES CHECK" $(CHECKS)/spares_placed.log; [ $$status -eq 0 ]

# The uplink hold-flop false path names the same cells in every stage's constraints as in sign-off
check-exceptions:
	python3 checks/exception_cells.py $(SIGNOFF_OUT)/timing/func/slow_1p08V_125C/sta.tsv \
		$(foreach stage,2_floorplan 3_place 4_cts 5_1_grt 5_route,$(RESULTS)/$(stage).sdc)

plant-short-line:
	ODB=$(FINAL)/tdc_chip.odb BAD_ODB=$(FINAL)/tdc_chip.odb $(LAYOUT_EXE) -no_init -exit tests/cases/line_short.tcl \
		> $(FINAL)/plant_short_line.log 2>&1 || { tail -5 $(FINAL)/plant_short_line.log; exit 1; }
	grep "^planted:" $(FINAL)/plant_short_line.log

plant-floorplan-faults:
	ODB=$(RESULTS)/3_place.odb BAD_ODB=$(RESULTS)/3_place.odb $(LAYOUT_EXE) -no_init -exit tests/cases/floorplan_faults.tcl \
		> $(RESULTS)/plant_floorplan.log 2>&1 || { tail -5 $(RESULTS)/plant_floorplan.log; exit 1; }
	grep "^planted:" $(RESULTS)/plant_floorplan.log

plant-fill-in-sram:
	klayout -zz -r tests/cases/fill_in_sram.py -rd input=$(FINAL)/tdc_chip.gds -rd output=$(FINAL)/tdc_chip_planted.gds \
		> $(FINAL)/plant_fill.log 2>&1 || { tail -5 $(FINAL)/plant_fill.log; exit 1; }
	grep "^planted:" $(FINAL)/plant_fill.log
	mv $(FINAL)/tdc_chip_planted.gds $(FINAL)/tdc_chip.gds

plant-spares-fault:
	ODB=$(RESULTS)/3_place.odb BAD_ODB=$(RESULTS)/3_place.odb $(LAYOUT_EXE) -no_init -exit tests/cases/spares_fault.tcl \
		> $(RESULTS)/plant_spares.log 2>&1 || { tail -5 $(RESULTS)/plant_spares.log; exit 1; }
	grep "^planted:" $(RESULTS)/plant_spares.log

plant-cut-chain:
	ODB=$(FINAL)/tdc_chip.odb BAD_ODB=$(FINAL)/tdc_chip.odb SCAN_CHAINS=$(SCAN_CHAINS) $(LAYOUT_EXE) -no_init -exit \
		tests/cases/cut_chain.tcl > $(FINAL)/plant_cut_chain.log 2>&1 || { tail -5 $(FINAL)/plant_cut_chain.log; exit 1; }
	grep "^planted:" $(FINAL)/plant_cut_chain.log
