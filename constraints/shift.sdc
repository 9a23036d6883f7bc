# Scan shift mode constraints

# Core clock, which shifts every chain
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Link clock, defined for completeness; test_mode replaces it by core_clk
create_clock -name link_clk -period 20.0 [get_ports dl_clk]
set_clock_uncertainty -setup 0.5 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]

# Mode
# Hold test_mode high so that core_clk clocks the link domain and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Cut the dl_clk input of the link clock mux as well, which test_mode holds on core_clk here; the
# clock search of check_setup does not follow the constant and would see two clocks on every link register.
set_disable_timing -from A0 -to X [get_cells u_core.u_link_clock_mux.u_mux]
# Hold scan_en high so that every scan flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Scan ports, system-synchronous to the core_clk pad
set_input_delay -clock core_clk -max 12.0 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 2.0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk -max 28.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min -2.0 [get_ports {scan_out[*]}]

# Functional ports, which carry no data in shift
# Give the downlink inputs a reference edge so that the bounds below time their capture flops.
set idle_inputs [get_ports {dl_data[*] dl_frame}]
set_input_delay -clock core_clk 0.0 $idle_inputs
# With scan_en high the capture flops shift and ignore the downlink; bound it by half a shift period.
set_max_delay 20.0 -ignore_clock_latency -from $idle_inputs
# As above, the downlink is ignored in shift, so no hold requirement applies.
set_false_path -hold -from $idle_inputs
set idle_outputs [get_ports {laser_fire laser_en frame_done ul_data[*] ul_frame ul_clk}]
set_output_delay -clock core_clk -max 28.0 $idle_outputs
set_output_delay -clock core_clk -min -2.0 $idle_outputs
# Only the scan outputs carry data in shift; the uplink cells launch on the falling edge of core_clk
# here, and laser_fire and laser_en are held low by test_mode.
set_false_path -to $idle_outputs

# Asynchronous inputs
# Give them a reference edge so that the bounds below time them; none of them has a clock.
set asynchronous [get_ports {hit[*] shot_sync rst_n}]
set_input_delay -clock core_clk 0.0 $asynchronous
# hit starts a delay line whose last tap is about 27 ns (rising front) to 30 ns (falling front) from
# the pad at the slow corner, and only the sample flops time it, so bound the whole line with margin.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {hit[*]}]
# hit has no clock, so no hold requirement applies.
set_false_path -hold -from [get_ports {hit[*]}]
# shot_sync reaches only its two-flop synchronizer; bound it by one functional core period.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports shot_sync]
# shot_sync has no clock, so no hold requirement applies.
set_false_path -hold -from [get_ports shot_sync]
# test_mode hands rst_n straight to every register; bound its spread by half a shift period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so no hold or removal requirement applies.
set_false_path -hold -from [get_ports rst_n]
