# Revision trial: the revision byte stepped on a routed layout by moving one wire

TRIAL := $(BUILD)/revision_trial
TRIAL_BIT := 2
TRIAL_REVISION := 0x07
TRIAL_MASKS := Metal1 Via1 Metal2
TRIAL_MAKE = $(MAKE) --no-print-directory FINAL=$(TRIAL)/final REPORTS=$(TRIAL)/reports CHECKS=$(TRIAL)/checks \
	ROUTED_ODB=$(TRIAL)/results/5_eco.odb ROUTED_CHECKED=$(TRIAL)/reports/trial_route.checked GDS_VARIANT=trial

.PHONY: revision-trial check-revision check-revision-layers trial-equivalence

# Move bit 2's load from its tie cell to the spare beside it, and route the two nets again
$(TRIAL)/results/5_eco.odb: $(FINAL)/tdc_chip.def flow/revision_trial.tcl flow/revision_blockages.tcl flow/fastroute.tcl
	@mkdir -p $(TRIAL)/results
	rm -f $@
	START_ODB=$(FINAL)/tdc_chip.odb TRIAL_DIR=$(TRIAL)/results REVISION_BIT=$(TRIAL_BIT) FASTROUTE_TCL=flow/fastroute.tcl \
		$(LAYOUT_EXE) -no_init -exit -threads $(THREADS) flow/revision_trial.tcl > $(TRIAL)/results/trial.log 2>&1 \
		|| { grep -B5 -i "error" $(TRIAL)/results/trial.log | tail -20; exit 1; }
	grep "^Trial:" $(TRIAL)/results/trial.log
	test -f $@

$(TRIAL)/reports/trial_route.checked: $(TRIAL)/results/5_eco.odb flow/check_route.tcl
	@mkdir -p $(TRIAL)/reports
	ODB=$< REPORTS_DIR=$(TRIAL)/reports ROUTER_REPORT=$(TRIAL)/results/trial_drc.rpt \
		$(LAYOUT_EXE) -no_init -exit -threads $(THREADS) flow/check_route.tcl > $(TRIAL)/reports/check_route.log 2>&1; \
		status=$$?; grep -E "^Route: [0-9]+ markers|^Route: no|^Route: nothing|^Route: signals|CHECK FAIL" \
		$(TRIAL)/reports/check_route.log; [ $$status -eq 0 ]
	touch $@

# GDS layers that the trial changes against the base, Metal1, Via1 and Metal2 at most; the same
# comparison must fail on a planted trial that also changes Metal3
check-revision-layers:
	@mkdir -p $(TRIAL)/checks
	klayout -zz -r checks/gds_layers.py -rd before=$(FINAL)/tdc_chip.gds -rd after=$(TRIAL)/final/tdc_chip.gds \
		-rd may_change="$(TRIAL_MASKS)" > $(TRIAL)/checks/gds_layers.log 2>&1; status=$$?; \
		grep -E "changed|GDS LAYERS" $(TRIAL)/checks/gds_layers.log; [ $$status -eq 0 ]
	klayout -zz -r tests/cases/add_metal3.py -rd input=$(TRIAL)/final/tdc_chip.gds -rd output=$(TRIAL)/checks/planted.gds
	@if klayout -zz -r checks/gds_layers.py -rd before=$(FINAL)/tdc_chip.gds -rd after=$(TRIAL)/checks/planted.gds \
		-rd may_change="$(TRIAL_MASKS)" > $(TRIAL)/checks/gds_layers_fault.log 2>&1; then \
		echo "check-revision-layers: FAIL, a planted Metal3 change was not refused"; exit 1; fi
	@grep "GDS LAYERS FAIL" $(TRIAL)/checks/gds_layers_fault.log
	rm -f $(TRIAL)/checks/planted.gds
	@echo "check-revision-layers: PASS, and a planted Metal3 change is refused"

# The trial's ID: its routed netlist against the RTL with the revision byte at 0x07, by equivalence
$(TRIAL)/rtl/register_file.v: $(wildcard rtl/*.v)
	rm -rf $(TRIAL)/rtl
	mkdir -p $(TRIAL)/rtl
	cp rtl/*.v $(TRIAL)/rtl/
	sed -i -e 's/u_revision_tie_$(TRIAL_BIT) (\.L_LO(revision\[$(TRIAL_BIT)\]))/u_revision_tie_$(TRIAL_BIT) (.L_LO(revision_spare[$(TRIAL_BIT)]))/' \
		-e 's/u_revision_spare_$(TRIAL_BIT) (\.L_HI(revision_spare\[$(TRIAL_BIT)\]))/u_revision_spare_$(TRIAL_BIT) (.L_HI(revision[$(TRIAL_BIT)]))/' $@
	test $$(grep -c "u_revision_tie_$(TRIAL_BIT) (.L_LO(revision_spare\|u_revision_spare_$(TRIAL_BIT) (.L_HI(revision\[" $@) -eq 2

trial-equivalence: $(TRIAL)/rtl/register_file.v $(TRIAL)/results/5_eco.odb
	$(MAKE) --no-print-directory equivalence-place EQUIVALENCE_ODB=$(TRIAL)/results/5_eco.odb \
		EQUIVALENCE_RTL=$(TRIAL)/rtl EQUIVALENCE_DIR=$(shell realpath -m $(TRIAL))/equivalence

# The whole trial: route, final database and GDS, layers, revision cells at 0x07, and the ID by equivalence
revision-trial: $(TRIAL)/reports/trial_route.checked
	$(TRIAL_MAKE) $(TRIAL)/final/tdc_chip.gds
	$(MAKE) --no-print-directory check-revision-layers
	python3 checks/revision_cells.py $(TRIAL)/final/tdc_chip.v $(TRIAL_REVISION)
	$(MAKE) --no-print-directory trial-equivalence
	@echo "revision-trial: revision $(TRIAL_REVISION) by bit $(TRIAL_BIT)'s load moved to its spare, on $(TRIAL_MASKS) alone, proven equal to its RTL"

# Revision cells of the final netlist and layout, and their faults
check-revision: final
	tests/check_revision_fault.sh $(FINAL)/tdc_chip.v $(FINAL)/tdc_chip.def $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
