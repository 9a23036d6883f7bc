# Equivalence of a layout's netlist with the RTL: by default the placed netlist and rtl/

# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in
# the resolved build folder and reads everything from the folder below.
EQUIVALENCE_EXE := $(shell command -v eqcheck)
EQUIVALENCE_DIR ?= $(shell realpath -m $(BUILD))/eqcheck
EQUIVALENCE_ODB ?= $(RESULTS)/3_place.odb
EQUIVALENCE_RTL ?= $(RTL_DIR)
EQUIVALENCE_INPUTS := $(EQUIVALENCE_DIR)/inputs
EQUIVALENCE_BUDGET ?= 240
comma := ,

CELL_LIB := $(realpath $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib)
PAD_LIB := $(realpath $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib)
SRAM_LIBS := $(foreach macro,RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist, \
	$(realpath $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib))
EQUIVALENCE_LIBS = $(CELL_LIB) $(EQUIVALENCE_INPUTS)/pads.lib $(SRAM_LIBS)

.PHONY: equivalence-place
equivalence-place: $(EQUIVALENCE_ODB) $(NETLIST)
	@echo "Equivalence: netlist of $(EQUIVALENCE_ODB) against $(EQUIVALENCE_RTL)"
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_INPUTS)

# Write the placed netlist, and a copy without the scan outputs
	ODB=$(EQUIVALENCE_ODB) NETLIST=$(EQUIVALENCE_INPUTS)/placed.v NETLIST_WITHOUT_SCAN=$(EQUIVALENCE_INPUTS)/placed_no_scan.v \
		$(LAYOUT_EXE) -no_init -exit -threads $(THREADS) flow/write_netlist.tcl > $(EQUIVALENCE_DIR)/netlist.log 2>&1 \
		|| { tail -5 $(EQUIVALENCE_DIR)/netlist.log; exit 1; }

# Read the pads by their function. The checker leaves cells marked as pads as boxes, and the
# held scan_en and test_mode would then stop at their pads.
	sed '/^ *pad_cell : true;/d' $(PAD_LIB) > $(EQUIVALENCE_INPUTS)/pads.lib

# Write the reference from the RTL, without the scan outputs, which it ties low
	$(SYNTHESIS_EXE) ref --top tdc_chip $(foreach lib,$(CELL_LIB) $(PAD_LIB) $(SRAM_LIBS),--lib $(lib)) \
		--remove-port scan_out --threads $(THREADS) --findings $(EQUIVALENCE_INPUTS)/reference.findings \
		-o $(EQUIVALENCE_INPUTS)/reference.v $(sort $(wildcard $(EQUIVALENCE_RTL)/*.v)) > $(EQUIVALENCE_DIR)/reference.log 2>&1 \
		|| { tail -5 $(EQUIVALENCE_DIR)/reference.log; exit 1; }

# Take the stages of synthesis as hints
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_INPUTS)/stages

# Write a job for each mode of the clocks: functional with both clocks, and the scan capture of
# test mode, where core_clk also clocks the link domain
	$(call equivalence_job,functional,'core_clk'$(comma) 'dl_clk',0)
	$(call equivalence_job,test,'core_clk',1)

# Run the checks; only exit 0 is a proof
	cd $(EQUIVALENCE_DIR) && for job in functional test; do \
		$(EQUIVALENCE_EXE) --config $$job.yaml > $$job.log 2>&1; status=$$?; \
		grep -E "Verdict|Found difference|diagnosis" $$job.log; \
		if [ $$status -ne 0 ]; then echo "Equivalence: FAIL in $$job mode (exit $$status)"; exit 1; fi; \
	done
	@echo "Equivalence: PASS"

# Job file: name, clocks, test_mode
define equivalence_job
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/placed_no_scan.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'tdc_chip'"; \
	  echo "verilog_design2_top: 'tdc_chip'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(2)]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: $(3)}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "report_json: '$(1).json'"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_BUDGET)"; \
	} > $(EQUIVALENCE_DIR)/$(1).yaml
endef
