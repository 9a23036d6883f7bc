# Functional mode constraints of the 117.5 MHz grade
# Made by "make constraints/func_117.sdc" from constraints/func.sdc, which is edited instead

# Speed grade
set core_period 8.51
set core_output_delay -3.49

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Link clock, forwarded by the host
create_clock -name link_clk -period 20.0 [get_ports dl_clk]
set_clock_uncertainty -setup 0.5 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]

# Forwarded uplink clock
create_generated_clock -name ul_clk -source [get_ports dl_clk] -divide_by 1 [get_ports ul_clk]
set_clock_uncertainty -setup 0.05 [get_clocks ul_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ul_clk]
# The DDR cell that forwards the clock selects a 1 while link_clk is high and a 0 while it is low once
# out of reset; hold its mux inputs there so that link_clk passes it upright, and ul_clk's rising edge
# comes from link_clk's rising edge alone.
set_case_analysis 1 [get_pins u_core.u_link_tx.u_clock_output.u_mux/A1]
# As above, for the falling half.
set_case_analysis 0 [get_pins u_core.u_link_tx.u_clock_output.u_mux/A0]

# Mode
# Hold test_mode low so that the link domain runs on dl_clk and the reset synchronizers are used.
set_case_analysis 0 [get_ports test_mode]
# Cut the core_clk input of the link clock mux as well, which test_mode holds on dl_clk here; the
# clock search of check_setup does not follow the constant and would see two clocks on every link register.
set_disable_timing -from A1 -to X [get_cells u_core.u_link_clock_mux.u_mux]
# Hold scan_en low so that every scan flop takes its functional data and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Downlink, double data rate against each dl_clk edge at the pins
set downlink [get_ports {dl_data[*] dl_frame}]
set_input_delay -clock link_clk -max 4.5 $downlink
set_input_delay -clock link_clk -min 1.0 $downlink
set_input_delay -clock link_clk -clock_fall -max 4.5 -add_delay $downlink
set_input_delay -clock link_clk -clock_fall -min 1.0 -add_delay $downlink

# Uplink, within 1.0 ns of each ul_clk edge at the pins
set uplink [get_ports {ul_data[*] ul_frame}]
set_output_delay -clock ul_clk -max -1.0 $uplink
set_output_delay -clock ul_clk -min 1.0 $uplink
set_output_delay -clock ul_clk -clock_fall -max -1.0 -add_delay $uplink
set_output_delay -clock ul_clk -clock_fall -min 1.0 -add_delay $uplink
# Compare data with the ul_clk edge that leaves on the same link_clk edge, since the host samples
# the data with that edge: setup and hold both on edge zero. The testbench asserts this pairing in
# every run: its uplink receiver samples each half-word 1.05 ns after its own ul_clk edge, in the
# middle and 1.05 ns before the next edge, fails any change inside the half-period, and checks
# each word against the reference model and each frame's CRC.
set_multicycle_path 0 -setup -from [get_clocks link_clk] -to [get_clocks ul_clk]
# Move hold to that same edge too, so that the window is judged on both sides of it.
set_multicycle_path -1 -hold -from [get_clocks link_clk] -to [get_clocks ul_clk]
# Data launched on one link_clk edge is never sampled by the ul_clk edge of the other kind; the
# paired edge bounds it on both sides.
set_false_path -rise_from [get_clocks link_clk] -fall_to [get_clocks ul_clk]
# As above, for the falling half of each uplink word.
set_false_path -fall_from [get_clocks link_clk] -rise_to [get_clocks ul_clk]
# Each DDR flop of the uplink changes just after the edge that deselects its mux input, since it
# hangs on the same leaf of the link clock as the mux select; its new value reaches the port only
# through the select on the next edge, which the paths from dl_clk time.
set_false_path -from [get_cells {u_core.u_link_tx.*_output*.*_hold*}] -to $uplink

# Core outputs, at most 12 ns from the core_clk pad
set core_outputs [get_ports {laser_fire laser_en frame_done scan_out[*]}]
set_output_delay -clock core_clk -max $core_output_delay $core_outputs
set_output_delay -clock core_clk -min 0.0 $core_outputs

# Scan inputs, which carry no data here
# Give them a reference edge so that the bounds below time their first scan flops.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay -clock core_clk 0.0 $scan_inputs
# With scan_en low every scan flop ignores its scan input; bound the path by one core period.
set_max_delay $core_period -ignore_clock_latency -from $scan_inputs
# As above, scan_in is ignored here, so no hold requirement applies.
set_false_path -hold -from $scan_inputs

# Asynchronous inputs
# Give them a reference edge so that the bounds below time them; none of them has a clock.
set asynchronous [get_ports {hit[*] shot_sync rst_n}]
set_input_delay -clock core_clk 0.0 $asynchronous
# hit starts a delay line whose last tap is about 27 ns (rising front) to 30 ns (falling front) from
# the pad at the slow corner, and only the sample flops time it, so bound the whole line with margin.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {hit[*]}]
# hit has no clock, so no hold requirement applies.
set_false_path -hold -from [get_ports {hit[*]}]
# shot_sync reaches only its two-flop synchronizer; bound it by one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports shot_sync]
# shot_sync has no clock, so no hold requirement applies.
set_false_path -hold -from [get_ports shot_sync]
# rst_n asserts asynchronously and is released through one reset synchronizer per domain; bound its
# spread by one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so no hold or removal requirement applies.
set_false_path -hold -from [get_ports rst_n]

# Clock domain crossings
# Core and link traffic crosses in Gray-pointer FIFOs and two-flop synchronizers; bound each crossing
# by one core period so that a pointer settles within one cycle of either side.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
# As above, from the link domain into the core domain.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
# The two clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
# As above, from the link domain into the core domain.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
