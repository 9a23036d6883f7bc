# Final timing of one mode at one corner

# One corner per session, as sign-off reads it, with that corner's parasitics
set corner $::env(CORNER)
set mode $::env(MODE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io_corner [dict get {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C} $corner]
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $platform/lib/sg13g2_io_$io_corner.lib
foreach macro {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_liberty $sram/lib/${macro}_$sram_corner.lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Report the worst paths, then one line of figures
set report $::env(REPORT)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
puts [format "Timing: %s %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
    $mode $corner [expr {min(0.0, $setup)}] $tns [expr {min(0.0, $hold)}] $hold_tns]
# A latch that borrows time reads a slack of exactly zero, which prints as -0.000
puts [format "Timing: %s %s worst setup slack %.3f ns, worst hold slack %.3f ns" $mode $corner \
    [expr {abs($setup) < 0.0005 ? 0.0 : $setup}] $hold]
if {$mode eq "func"} {
    set uplink [get_ports {ul_data[*] ul_frame}]
    puts [format "Timing: %s %s uplink window setup %.3f ns, hold %.3f ns" $mode $corner \
        [tcl::mathfunc::min {*}[lmap port $uplink { get_property $port slack_max }]] \
        [tcl::mathfunc::min {*}[lmap port $uplink { get_property $port slack_min }]]]
}
