# Delay-line length

# Usage: ODB=... SPEF=... [LIMIT_NS=8.95] <openroad> -no_init -exit checks/line_delay.tcl
# Measures each of the 16 lines at the fast corner with the extracted parasitics of SPEF: the lead line
# by its rising front and the trail line by its falling front, from the first tap's input to the last
# tap's output, with the 5% early derate. Prints one line per line and LINE DELAY PASS or FAIL.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set limit [expr {[info exists ::env(LIMIT_NS)] ? $::env(LIMIT_NS) : 8.95}]

# Load the layout at the fast corner
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach macro {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_liberty $sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {![file exists $::env(SPEF)]} {
    puts "LINE DELAY FAIL: no parasitics at $::env(SPEF)"
    exit 1
}
read_spef $::env(SPEF)

# Time the fronts from hit with the early derate. The hold check from hit is false, so the minimum
# arrivals stop there; a line has one path, so its latest arrival under a 0.95 derate is the same figure.
set_timing_derate -late -cell_delay 0.95
set_timing_derate -late -net_delay 0.95

proc arrival {pin edge} {
    set found [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {$found eq ""} {
        puts "LINE DELAY FAIL: no pin $pin"
        exit 1
    }
    set value [get_property $found arrival_max_$edge]
    if {$value eq "" || abs($value) > 1e6} {
        puts "LINE DELAY FAIL: no arrival at $pin"
        exit 1
    }
    return $value
}

# Measure each line from the input of tap 0 to the output of tap 63
set failures 0
set shortest 1e9
for {set channel 0} {$channel < 8} {incr channel} {
    foreach {line edge} {lead rise trail fall} {
        set prefix "u_core.channel\[$channel\].u_${line}_line.tap"
        set start [arrival "${prefix}\[0\].u_delay/A" $edge]
        set end [arrival "${prefix}\[63\].u_buffer/X" $edge]
        set delay [expr {$end - $start}]
        set shortest [expr {min($shortest, $delay)}]
        set verdict [expr {$delay >= $limit ? "meets" : "misses"}]
        if {$delay < $limit} { incr failures }
        puts [format "Line channel %d %-5s %-4s front %.3f ns, %s %.2f ns" $channel $line $edge $delay $verdict $limit]
    }
}
puts [format "FIGURE line_delay_min_ns %.3f" $shortest]
if {$failures} {
    puts "LINE DELAY FAIL: $failures lines shorter than $limit ns"
    exit 1
}
puts "LINE DELAY PASS"
