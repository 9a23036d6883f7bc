# Hold repair in scan shift

# In shift, test_mode clocks the link domain from core_clk through the link clock mux, behind the
# core tree, so paths from core registers into link registers (the crossing FIFOs' pointers into
# their synchronizers) get a hold requirement that the functional mode, where they cross between
# unrelated clocks, does not have. Repair them on the shift constraints at both corners.

# Read the shift constraints alone: the functional ones cut the mux path that clocks the link
# domain in test mode
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Keep the new hold buffers from later repairs, which read the functional constraints alone and
# would take them for idle buffers
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "Shift hold: $kept cells kept"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
write_db $::env(RESULTS_DIR)/4_cts.odb
