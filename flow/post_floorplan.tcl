# After the floorplan
set flow_dir [file dirname [info script]]
source $flow_dir/keepout.tcl
source $flow_dir/scan_swap.tcl

# Read the constraints again, since the swap rebuilds every flop and drops the exceptions that named them
read_sdc $::env(FLOW_SDC)
