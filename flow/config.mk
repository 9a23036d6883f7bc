# Flow settings for tdc_chip

export DESIGN_NAME = tdc_chip
export DESIGN_NICKNAME = tdc_chip
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist

# Sources
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Corners and macros
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*

# Floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/pre_floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pad_ring.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export POST_TAPCELL_TCL = $(PROJECT_DIR)/flow/post_rows.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/rows.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export MACRO_PLACE_HALO = 10 10
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export DONT_BUFFER_PORTS = 1

# Routing layers
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/post_gpl.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/repair_placed.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/revision_ties.tcl
# Placement density sits 8 points above the die's utilization
DIE ?= chip
COMPACT_UTILIZATION ?= 0.70
ifeq ($(DIE),compact)
export PLACE_DENSITY = $(shell awk 'BEGIN { print $(COMPACT_UTILIZATION) + 0.08 }')
else
export PLACE_DENSITY = 0.60
endif
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(SDC_FILE)

# Timing repair from the clock tree on
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_grt.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_drt.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/post_drt.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Run
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
