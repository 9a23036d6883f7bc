# Uplink window centring

# The forwarded clock's mux select is taken from the uplink branch some levels above the data muxes'
# leaves, which moves ul_clk ahead of the data by about the delay cell behind it. How many levels
# centre the window depends on the tree that was built, so each choice from none to three levels is
# timed at the slow corner, where the window is narrowest, and the one whose worse side has the most
# slack is kept. The slow corner is loaded alone, since a forwarded clock's latency mixes corners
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

# Hang the select a number of levels up: straight onto a net in phase, or through a new buffer or
# inverter from one level higher; return the new cell, if any
proc hang {levels} {
    upvar nets nets phases phases select select block block db db
    if {$levels == 0} { return "" }
    if {![lindex $phases $levels] && [sinks [lindex $nets $levels]] < 8} {
        $select disconnect
        $select connect [lindex $nets $levels]
        return ""
    }
    set source [expr {$levels + 1}]
    if {$source >= [llength $nets] || [sinks [lindex $nets $source]] >= 8} { return "none" }
    set master [$db findMaster [expr {[lindex $phases $source] ? "sg13g2_inv_8" : "sg13g2_buf_8"}]]
    set cell [odb::dbInst_create $block $master clock_ul_select]
    set output [odb::dbNet_create $block clock_ul_select]
    $output setSigType CLOCK
    [$cell findITerm A] connect [lindex $nets $source]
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

# Time each choice and keep the best
set best 0
set best_slack -1e9
for {set levels 0} {$levels < [llength $nets] - 1 && $levels <= 3} {incr levels} {
    set cell [hang $levels]
    if {$cell eq "none"} continue
    lassign [window] setup hold
    puts [format "Uplink centre: %d levels up, setup %.3f ns, hold %.3f ns" $levels $setup $hold]
    if {min($setup, $hold) > $best_slack} {
        set best $levels
        set best_slack [expr {min($setup, $hold)}]
    }
    unhang $cell
}
set cell [hang $best]
if {$cell ne ""} { $cell setDoNotTouch 1 }
puts "Uplink centre: ul_clk mux select $best levels up"
detailed_placement
check_placement -verbose
write_db $::env(RESULTS_DIR)/4_cts.odb
