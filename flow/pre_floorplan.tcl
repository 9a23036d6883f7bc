# Before the floorplan
set flow_dir [file dirname [info script]]
source $flow_dir/protect.tcl
source $flow_dir/outline.tcl
