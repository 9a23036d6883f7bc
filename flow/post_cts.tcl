# After the clock tree
set flow_dir [file dirname [info script]]
source $flow_dir/clock_adjust.tcl
detailed_placement

# Read the constraints again on the built tree, so that every clock is propagated and the port
# delays follow it, then repair setup and hold at both corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
