# Uplink window ECO: the choice

# The uplink window is centred on placement estimates, and lands up to 0.1 ns off centre once
# routed. Here it is timed again at the slow corner on extracted parasitics, and the two cells that
# drive the forwarded clock, the one that takes its mux select from the uplink branch and the one
# that drives its pad, are sized to share the window's slack evenly, and the leaves that drive the
# data muxes' selects are sized to even them out. The sizes are written to a
# file for the step that applies them to the routed layout.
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
set block [ord::get_db_block]
set db [ord::get_db]

# Read the parasitics extracted from the routed layout in a session of their own, with the slow
# corner's capacitance
read_spef $::env(ECO_SPEF)

proc window {} {
    set ports [get_ports {ul_data[*] ul_frame}]
    return [list [tcl::mathfunc::min {*}[lmap port $ports { get_property $port slack_max }]] \
        [tcl::mathfunc::min {*}[lmap port $ports { get_property $port slack_min }]]]
}

# Try each size of the two cells, and keep the pair whose worse side has the most slack
lassign [window] setup hold
puts [format "ECO: routed window at the slow corner, setup %.3f ns, hold %.3f ns" $setup $hold]
set cells {}
foreach name {clock_ul_select clock_ul_drive} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    regexp {^(sg13g2_(?:buf|inv))_\d+$} [[$inst getMaster] getName] -> family
    lappend cells $inst [lmap size {2 4 8 16} { $db findMaster ${family}_$size }]
}
set original [lmap {inst masters} $cells { $inst getMaster }]
foreach {inst masters} $cells { $inst setDoNotTouch 0 }
set best $original
set best_slack [expr {min($setup, $hold)}]
proc choices {cells} {
    if {![llength $cells]} { return [list {}] }
    set rest [choices [lrange $cells 2 end]]
    set found {}
    foreach master [lindex $cells 1] {
        foreach tail $rest { lappend found [linsert $tail 0 $master] }
    }
    return $found
}
foreach choice [choices $cells] {
    foreach {inst masters} $cells master $choice { $inst swapMaster $master }
    lassign [window] setup hold
    if {min($setup, $hold) > $best_slack + 0.001} {
        set best $choice
        set best_slack [expr {min($setup, $hold)}]
    }
}
foreach {inst masters} $cells master $best { $inst swapMaster $master }
lassign [window] setup hold
puts [format "ECO: %s, setup %.3f ns, hold %.3f ns" \
    [join [lmap {inst masters} $cells { format "%s %s" [$inst getName] [[$inst getMaster] getName] }] ", "] $setup $hold]

# Even out the data muxes' selects: size the leaves of the tree that drive them, one move at a time,
# keeping a move only where the window's worse side gains and no other path of the slow corner
# loses its setup or hold
set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {u_link_tx\.(data_output\\?\[\d\\?\]\.u_output|u_frame_output)\.u_mux$} [$inst getName]]} continue
    set driver [[[$inst findITerm S] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {[regexp {^(sg13g2_(?:buf|inv))_\d+$} [[$leaf getMaster] getName] -> family] && $leaf ni $leaves} {
        lappend leaves $leaf
        lappend cells $leaf [lmap size {1 2 4 8 16} { $db findMaster ${family}_$size }]
    }
}
set floor_setup [expr {min(0.0, [worst_slack -max])}]
set floor_hold [expr {min(0.0, [worst_slack -min])}]
set best_slack [expr {min($setup, $hold)}]
for {set round 0} {$round < 8} {incr round} {
    set move ""
    foreach {inst masters} $cells {
        set kept [$inst getMaster]
        $inst setDoNotTouch 0
        foreach master $masters {
            if {$master eq "NULL" || $master eq $kept} continue
            $inst swapMaster $master
            lassign [window] setup hold
            if {min($setup, $hold) > $best_slack + 0.001 && [worst_slack -max] >= $floor_setup - 0.0005
                    && [worst_slack -min] >= $floor_hold - 0.0005} {
                set best_slack [expr {min($setup, $hold)}]
                set move [list $inst $master]
            }
        }
        $inst swapMaster $kept
    }
    if {$move eq ""} break
    [lindex $move 0] swapMaster [lindex $move 1]
    lassign [window] setup hold
    puts [format "ECO: %s to %s, setup %.3f ns, hold %.3f ns" [[lindex $move 0] getName] [[lindex $move 1] getName] $setup $hold]
}
set handle [open $::env(RESULTS_DIR)/5_eco_cells.txt w]
foreach {inst masters} $cells { puts $handle "[$inst getName] [[$inst getMaster] getName]" }
close $handle

