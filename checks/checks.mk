# Project checks and continuous integration

include tools/eqcheck.mk
include tests/scan_shift.mk

CHECKS := build/checks
SIGNOFF_CONFIG := signoff/tdc_chip.toml
PLACED_DEF := $(RESULTS)/3_place.def

.PHONY: check-floorplan signoff-function signoff-early ci

# Hold the floorplan and placement to their targets, and see the check catch planted faults
check-floorplan: $(REPORTS)/place.checked $(REPORTS)/place.png
	@mkdir -p $(CHECKS)
	ODB=$(RESULTS)/2_floorplan.odb STAGE=floorplan CONFIG=flow/config.mk $(LAYOUT_EXE) -no_init -exit checks/floorplan.tcl \
		> $(CHECKS)/floorplan_stage.log 2>&1 || { cat $(CHECKS)/floorplan_stage.log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(CHECKS)/floorplan_stage.log
	ODB=$(RESULTS)/3_place.odb STAGE=placed CONFIG=flow/config.mk $(LAYOUT_EXE) -no_init -exit checks/floorplan.tcl \
		> $(CHECKS)/placed_stage.log 2>&1 || { cat $(CHECKS)/placed_stage.log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(CHECKS)/placed_stage.log
	LAYOUT_EXE=$(LAYOUT_EXE) tests/check_floorplan_faults.sh $(RESULTS)/3_place.odb

# Function sign-off: lock, design and bench, then mutants
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

# Constraints and taps on the placed layout
signoff-early: $(REPORTS)/place.png
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early

ci: signoff-function place check-floorplan equivalence-place signoff-early
	@echo "ci: all steps passed"
