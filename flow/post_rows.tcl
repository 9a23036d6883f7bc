# Cells placed by script
set flow_dir [file dirname [info script]]
source $flow_dir/delay_lines.tcl
source $flow_dir/port_cells.tcl
source $flow_dir/channels.tcl
