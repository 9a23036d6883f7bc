# After the floorplan
set flow_dir [file dirname [info script]]
source $flow_dir/keepout.tcl
source $flow_dir/scan_swap.tcl
