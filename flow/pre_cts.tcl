# Before the clock tree
set flow_dir [file dirname [info script]]
source $flow_dir/line_clocks.tcl
source $flow_dir/scan_enable_tree.tcl

# Take core_clk off the link clock mux while the trees are built. The builder does not follow the
# case analysis that holds the mux on dl_clk, and would build the link domain into core_clk's tree
# and leave dl_clk without one; the adjustments after the tree connect core_clk again for test mode.
[[[ord::get_db_block] findInst u_core.u_link_clock_mux.u_mux] findITerm A1] disconnect

# Legalize the new buffers
detailed_placement
