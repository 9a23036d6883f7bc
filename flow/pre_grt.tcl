# Before global routing
set flow_dir [file dirname [info script]]
source $flow_dir/fastroute.tcl
