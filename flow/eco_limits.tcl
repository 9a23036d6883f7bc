# Electrical limits ECO: the choice

# Time the routed layout at the slow corner on parasitics whose capacitance is raised above the
# corner's own, and list each net that then breaks a slew or capacitance limit. The sign-off extracts
# the layout on its own, and in run 33 read up to 2% more slew and capacitance on SRAM pins and on the
# test_mode pad than the flow, so the flow's nets at the limit failed there. Pads' board-side pins are
# held by their delay tables, not by these limits, and are left out. Each listed net gets a buffer
# beside its driver that takes all its loads; the step that applies the ECO places and routes it.
set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LIMITS_SPEF)
set block [ord::get_db_block]

# Time the mode ports too: held constant by case analysis, their nets get no slew at all, while the
# sign-off still judges the test_mode pad's output
unset_case_analysis [get_ports {test_mode scan_en}]

# Collect the pins over a limit from the checker's report
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set report [sta::redirect_string_end]
set nets {}
foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set inst [get_property $pin instance]
    if {[string match sg13g2_IOPad* [get_property $inst ref_name]] && [get_property $pin lib_pin_name] eq "pad"} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
        puts "ECO: $name over its limit, on net [$net getName]"
    }
}

# Buffer each net beside its driver, sized by the net's wire
set handle [open $::env(RESULTS_DIR)/5_eco_buffers.txt w]
foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [ord::dbu_to_microns [$wire getLength]]}]
    set size [expr {$length < 200.0 ? 4 : ($length < 1000.0 ? 8 : 16)}]
    lassign [$driver getAvgXY] found x y
    puts $handle "[$net getName] sg13g2_buf_$size $x $y"
    puts [format "ECO: net %s (%.0f um) gets a sg13g2_buf_%d beside %s/%s" [$net getName] $length $size \
        [[$driver getInst] getName] [[$driver getMTerm] getName]]
}
close $handle
puts "ECO: [llength $nets] nets over a slew or capacitance limit"
