# Uplink window centring

# The forwarded clock's mux select is taken from the uplink branch some levels above the data muxes'
# leaves, which moves ul_clk ahead of the data by about the delay cell behind it. How far centres
# the window depends on the tree that was built, so each choice is timed at the slow corner, where
# the window is narrowest, and the one whose worse side has the most slack is kept. The slow corner is loaded alone, since a forwarded clock's latency mixes corners
# in a session that holds several.
set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc window {} {
    estimate_parasitics -placement
    set ports [get_ports {ul_data[*] ul_frame}]
    return [list [tcl::mathfunc::min {*}[lmap port $ports { get_property $port slack_max }]] \
        [tcl::mathfunc::min {*}[lmap port $ports { get_property $port slack_min }]]]
}

proc sinks {net} {
    llength [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 1]
}

# Walk up the tree from the select pin through buffers and inverters, noting each net's phase
set select [[$block findInst u_core.u_link_tx.u_clock_output.u_mux] findITerm S]
set nets [list [$select getNet]]
set phases [list 0]
set phase 0
while {[llength $nets] < 5} {
    set driver [[lindex $nets end] getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} break
    if {[string match sg13g2_inv_* [[$cell getMaster] getName]]} { set phase [expr {!$phase}] }
    lappend nets [[$cell findITerm A] getNet]
    lappend phases $phase
}

# Hang the select on the net a number of levels up, straight if that net is in phase, or through
# a new cell from it, a buffer or an inverter, whichever keeps the phase; return the new cell
proc hang {level size} {
    upvar nets nets phases phases select select block block db db
    if {$level >= [llength $nets] || [sinks [lindex $nets $level]] >= 8} { return "none" }
    if {$size eq ""} {
        if {[lindex $phases $level]} { return "none" }
        $select disconnect
        $select connect [lindex $nets $level]
        return ""
    }
    set family [expr {[lindex $phases $level] ? "sg13g2_inv" : "sg13g2_buf"}]
    set cell [odb::dbInst_create $block [$db findMaster ${family}_$size] clock_ul_select]
    set output [odb::dbNet_create $block clock_ul_select_out]
    $output setSigType CLOCK
    [$cell findITerm A] connect [lindex $nets $level]
    [$cell findITerm [expr {[$cell findITerm X] ne "NULL" ? "X" : "Y"}]] connect $output
    $cell setLocation {*}[[$select getInst] getLocation]
    $cell setPlacementStatus PLACED
    $select disconnect
    $select connect $output
    return $cell
}

proc unhang {cell} {
    upvar nets nets select select
    $select disconnect
    $select connect [lindex $nets 0]
    if {$cell ne "" && $cell ne "none"} {
        set output [[$cell findITerm [expr {[$cell findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
    }
}

# Time each choice, straight onto the nets up to three levels up or through a new cell of each
# size from up to four levels up, and keep the one whose worse side has the most slack
set best {0 ""}
set best_slack -1e9
foreach level {0 1 2 3 4} {
    foreach size {"" 1 2 4 8} {
        if {$level == 0 && $size ne ""} continue
        if {$level == 4 && $size eq ""} continue
        set cell [hang $level $size]
        if {$cell eq "none"} continue
        lassign [window] setup hold
        puts [format "Uplink centre: %d levels up%s, setup %.3f ns, hold %.3f ns" $level \
            [expr {$size eq "" ? "" : " through a cell of size $size"}] $setup $hold]
        if {min($setup, $hold) > $best_slack} {
            set best [list $level $size]
            set best_slack [expr {min($setup, $hold)}]
        }
        unhang $cell
    }
}
set cell [hang {*}$best]
if {$cell ne ""} { $cell setDoNotTouch 1 }
puts "Uplink centre: ul_clk mux select [lindex $best 0] levels up[expr {[lindex $best 1] eq "" ? "" : " through a cell of size [lindex $best 1]"}]"
detailed_placement
check_placement -verbose
write_db $::env(RESULTS_DIR)/4_cts.odb
