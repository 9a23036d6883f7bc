# After global placement
set flow_dir [file dirname [info script]]
source $flow_dir/spares.tcl
source $flow_dir/reset_tree.tcl
