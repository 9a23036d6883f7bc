# Timing repair after placement

# Size and buffer the placed paths against setup before legalization; hold waits for the clock tree.
# The uplink ports are left out for now: ul_clk is ideal until the tree is built, while its data
# paths already carry the pads and the unbuffered link clock, so their slack means nothing yet.
estimate_parasitics -placement
set uplink [get_ports {ul_data[*] ul_frame}]
set_false_path -to $uplink
repair_timing -setup -repair_tns 100
unset_path_exceptions -to $uplink
