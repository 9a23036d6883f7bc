# Setup ECO: the choice

# Time the routed layout at the slow corner on its extracted parasitics, and size up, one cell at a
# time, the driver on a failing path that gains that path the most, until every register path has
# the margin or no move gains. Routing can leave a path short of what repair saw on global routes,
# most often where a drive-1 gate ends up driving a long wire. Lockup latches that borrow time read
# a slack of zero and are left out. The sizes are written for the step that applies the ECO.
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
read_spef $::env(ECO_SPEF)
set block [ord::get_db_block]
set db [ord::get_db]
set margin 0.05

proc failing_path {margin} {
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
        set end [get_property $path endpoint]
        if {[get_property $end is_port]} continue
        if {[string match scan_lockup_* [get_full_name [get_property $end instance]]]} continue
        return $path
    }
    return ""
}

proc next_size {inst} {
    if {![regexp {^(sg13g2_\w+?)_(\d+)$} [[$inst getMaster] getName] -> family size]} { return NULL }
    foreach bigger {2 4 8 16} {
        if {$bigger <= $size} continue
        set master [[ord::get_db] findMaster ${family}_$bigger]
        if {$master ne "NULL"} { return $master }
    }
    return NULL
}

set floor_hold [expr {min(0.0, [worst_slack -min])}]
set moves {}
for {set round 0} {$round < 40} {incr round} {
    set path [failing_path $margin]
    if {$path eq ""} break
    set end [get_full_name [get_property $path endpoint]]
    set before [get_property $path slack]

    # Try each driver on the path one size up, and keep the best gain
    set best ""
    set best_slack $before
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set inst [sta::sta_to_db_inst [get_property $pin instance]]
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
        if {[string match *DFF* [$inst getName]] && [string match *CLK* [get_full_name $pin]]} continue
        set bigger [next_size $inst]
        if {$bigger eq "NULL"} continue
        set kept [$inst getMaster]
        $inst swapMaster $bigger
        set slack [get_property [get_pins $end] slack_max]
        if {$slack > $best_slack + 0.002 && [worst_slack -min] >= $floor_hold - 0.0005} {
            set best [list $inst $bigger]
            set best_slack $slack
        }
        $inst swapMaster $kept
    }
    if {$best eq ""} {
        puts [format "ECO: %s at %.3f ns, no size gains" $end $before]
        break
    }
    [lindex $best 0] swapMaster [lindex $best 1]
    dict set moves [[lindex $best 0] getName] [[lindex $best 1] getName]
    puts [format "ECO: %s to %s, %s from %.3f to %.3f ns" [[lindex $best 0] getName] [[lindex $best 1] getName] $end $before $best_slack]
}

set handle [open $::env(RESULTS_DIR)/5_eco_sizes.txt w]
dict for {name master} $moves { puts $handle [list $name $master] }
close $handle
puts [format "ECO: %d cells sized up, worst register path %.3f ns" [dict size $moves] \
    [expr {[set path [failing_path 1e9]] eq "" ? 0.0 : [get_property $path slack]}]]
