# Reset distribution figures

# Trace each synchronized reset from its bypass cell through every buffer and inverter to its
# loads, then give per unit the reset's latency from the bypass cell and the worst recovery and
# removal slack at one corner, on that corner's parasitics. The buffers, the longest chain and the
# routed wire length of the net and its branches come from the layout.
set corner $::env(CORNER)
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
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set block [ord::get_db_block]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^u_core\.channel\[\d\]\.u_(\w+?)\.} $name -> unit]} { return "channel $unit" }
    if {[regexp {^u_core\.u_(\w+?)\.} $name -> unit]} { return $unit }
    return other
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    return [$wire getLength]
}

foreach {name root} {core u_core.u_core_reset.u_bypass link u_core.u_link_reset.u_bypass} {
    set driver [$block findInst $root]
    if {$driver eq "NULL"} { utl::error FLW 975 "$root is not in the layout." }

    # Walk the net and its branches
    set buffers 0
    set depth 0
    set length 0
    set loads {}
    set frontier [list [output_net $driver]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            incr length [wire_length $net]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_antenna* $master]} continue
                if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                    incr buffers
                    lappend next [output_net $inst]
                } else {
                    lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        set frontier $next
        if {[llength $next]} { incr depth }
    }
    puts [format "Reset: %s %s, %d buffers and inverters, longest chain %d, %d loads, wire %.0f um" $corner $name \
        $buffers $depth [llength $loads] [ord::dbu_to_microns $length]]

    # Latency from the bypass output and slack of the reset pins, per unit
    set start [get_pins $root/X]
    set units {}
    foreach {delay key} {max recovery min removal} {
        set pins [get_pins [lsearch -all -inline -glob $loads */RESET_B]]
        foreach path [find_timing_paths -to $pins -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
            set end [get_property $path endpoint]
            set unit [unit_of [get_full_name $end]]
            set at_start ""
            foreach point [get_property $path points] {
                if {[get_full_name [get_property $point pin]] eq "$root/X"} { set at_start [get_property $point arrival] }
            }
            if {$at_start eq ""} continue
            set latency [expr {[get_property $path arrival] - $at_start}]
            set slack [get_property $path slack]
            if {![dict exists $units $unit]} { dict set units $unit {count 0 late -1e9 recovery 1e9 early 1e9 removal 1e9} }
            dict with units $unit {
                if {$key eq "recovery"} {
                    incr count
                    set late [expr {max($late, $latency)}]
                    set recovery [expr {min($recovery, $slack)}]
                } else {
                    set early [expr {min($early, $latency)}]
                    set removal [expr {min($removal, $slack)}]
                }
            }
        }
    }
    foreach unit [lsort [dict keys $units]] {
        dict with units $unit {
            puts [format "Reset: %s %s %-20s %5d pins, latency %.3f to %.3f ns, recovery %+.3f ns, removal %+.3f ns" \
                $corner $name $unit $count $early $late $recovery $removal]
        }
    }
}
