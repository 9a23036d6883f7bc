# Clock tree adjustments

# The tree builder balances every sink of a clock alike. Four groups want otherwise, and are moved
# on the built tree by connectivity: the SRAM clock pins go up the tree so that each SRAM is clocked
# ahead of the registers that take its read data; the downlink capture flops and the uplink DDR
# selects get short branches of their own from the link clock mux; and the link clock mux takes
# core_clk again for test mode. A
# buffer also drives the ul_clk pad; the forwarded clock's mux is placed on the tree later, by
# timing at one corner.
set block [ord::get_db_block]
set db [ord::get_db]

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}

# Size up a tree buffer or inverter that takes on a moved pin, a step at a time up to drive 16, so
# that the added load doesn't slow the registers below it. A drive-4 buffer at the fourth level,
# given two SRAM pins' buffers, left a bank's registers 0.3 ns behind the rest of the tree.
proc size_up_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind drive]} return
    set next [dict get {1 2 2 4 4 8 8 16 16 16} $drive]
    if {$next == $drive} return
    $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_$next]
    puts "Clock adjust: [$inst getName] sized up to sg13g2_${kind}_$next"
}

# Move a clock pin up the tree by a number of cell levels. The pin goes to the net that many levels
# up if that net is in its phase and has room; if not, a new buffer or inverter, whichever keeps the
# phase, takes it from one level higher, which gains the same. Where that net is full too, as the
# earlier SRAMs' buffers can leave it, the buffer hangs on the first net above with room.
proc hang_earlier {iterm levels} {
    upvar block block
    set db [ord::get_db]
    set nets [list [$iterm getNet]]
    set inverted 0
    set parity [list 0]
    while {[llength $nets] <= $levels + 4} {
        set net [lindex $nets end]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} break
        set inst [[$net getFirstOutput] getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $master]} break
        if {[string match sg13g2_inv_* $master]} { set inverted [expr {!$inverted}] }
        set above [[$inst findITerm A] getNet]
        if {$above eq "NULL"} break
        lappend nets $above
        lappend parity $inverted
    }
    if {[llength $nets] < 2} { return 0 }
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {$levels < [llength $nets] && ![lindex $parity $levels] && [sink_count [lindex $nets $levels]] < 8} {
        $iterm disconnect
        $iterm connect [lindex $nets $levels]
        size_up_driver [lindex $nets $levels]
        remove_if_unloaded $driver
        return $levels
    }
    for {set level [expr {$levels + 1}]} {$level < [llength $nets]} {incr level} {
        if {[sink_count [lindex $nets $level]] >= 8} continue
        set master [$db findMaster [expr {[lindex $parity $level] ? "sg13g2_inv_8" : "sg13g2_buf_8"}]]
        lassign [[$iterm getInst] getLocation] x y
        set output [add_cell $master "clock_early_[[$iterm getInst] getId]_[[$iterm getMTerm] getName]" [lindex $nets $level] $x $y]
        size_up_driver [lindex $nets $level]
        $iterm disconnect
        $iterm connect $output
        remove_if_unloaded $driver
        return [expr {$level - 1}]
    }
    return 0
}

# Remove a tree buffer or inverter that drives nothing any more, and those above it that follow
proc remove_if_unloaded {inst} {
    while {1} {
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} return
        set output [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
        if {$output ne "NULL" && [sink_count $output] > 0} return
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        if {$input eq "NULL"} return
        set driver [$input getFirstOutput]
        if {$driver eq "NULL"} return
        set inst [$driver getInst]
    }
}

# Report whether a net is in phase with the root of its tree
proc in_phase {net} {
    set phase 1
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $phase }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set phase [expr {!$phase}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return $phase
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc add_cell {master name input x y} {
    upvar block block
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block "${name}_clock"]
    $output setSigType CLOCK
    [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $output
}

proc pad_of {block port} {
    foreach inst [$block getInsts] {
        if {[regexp "^pad_\\d\\d_${port}\\." [$inst getName]]} { return $inst }
    }
    utl::error FLW 991 "The pad of $port is not in the netlist."
}

# SRAMs: take each clock pin up the tree
set sram_levels 3
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : ""} }] {}]
foreach inst $macros {
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set moved [hang_earlier $iterm $sram_levels]
        puts "Clock adjust: [$inst getName]/$pin up $moved levels"
    }
}

# Downlink: a buffer beside the link clock mux drives the rising-edge capture flops, and an
# inverter behind it the falling-edge ones
set mux [$block findInst u_core.u_link_clock_mux.u_mux]
set link [[$mux findITerm X] getNet]
lassign [$mux getLocation] mux_x mux_y
set downlink [add_cell [$db findMaster sg13g2_buf_8] clock_downlink $link $mux_x $mux_y]
set inverted ""
set captured 0
foreach port {dl_frame dl_data_0 dl_data_1 dl_data_2 dl_data_3} {
    foreach iterm [[[[pad_of $block $port] findITerm p2c] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] ne "D"} continue
        set clock [[$iterm getInst] findITerm CLK]
        set old [[$clock getNet] getFirstOutput]
        if {[in_phase [$clock getNet]] == [in_phase $link]} {
            set target $downlink
        } else {
            if {$inverted eq ""} {
                set inverted [add_cell [$db findMaster sg13g2_inv_8] clock_downlink_inverted $downlink $mux_x $mux_y]
            }
            set target $inverted
        }
        $clock disconnect
        $clock connect $target
        if {$old ne "NULL"} { remove_if_unloaded [$old getInst] }
        incr captured
    }
}
puts "Clock adjust: $captured downlink capture flops on their own branch"

# Drive the ul_clk pad from a strong buffer behind the delay cell. The delay cell alone drives the
# pad's input so slowly that the pad's rising edge, and its variation, grew by 0.1 to 0.2 ns at the
# slow corner, on the side of the window that data falling early already narrows.
set delay_cell [$block findInst u_core.u_link_tx.u_ul_clk_delay]
set pad_input [[pad_of $block ul_clk] findITerm c2p]
set delayed [$pad_input getNet]
if {[[$delayed getFirstOutput] getInst] eq $delay_cell} {
    set drive [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clock_ul_drive]
    set driven [odb::dbNet_create $block clock_ul_drive_out]
    $driven setSigType CLOCK
    $pad_input disconnect
    $pad_input connect $driven
    [$drive findITerm A] connect $delayed
    [$drive findITerm X] connect $driven
    $drive setLocation {*}[$delay_cell getLocation]
    $drive setPlacementStatus PLACED
    $drive setDoNotTouch 1
    puts "Clock adjust: ul_clk pad driven by a buffer behind the delay cell"
}

# Drive each uplink data pad from a buffer beside its DDR cell, as the ul_clk pad is driven. The
# pad's rising delay grows with the slew at its input, and the DDR mux alone gives the pad's 37 fF
# input a 0.21 ns rise at the slow corner, which delays data rising late, on the setup side.
set ports {ul_frame}
for {set lane 0} {$lane < 8} {incr lane} { lappend ports ul_data_$lane }
foreach port $ports {
    set pad_input [[pad_of $block $port] findITerm c2p]
    set output [$pad_input getNet]
    set ddr_mux [[$output getFirstOutput] getInst]
    if {[[$ddr_mux getMaster] getName] ne "sg13g2_mux2_2"} continue
    set drive [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] ${port}_drive]
    set driven [odb::dbNet_create $block ${port}_drive_out]
    $pad_input disconnect
    $pad_input connect $driven
    [$drive findITerm A] connect $output
    [$drive findITerm X] connect $driven
    $drive setLocation {*}[$ddr_mux getLocation]
    $drive setPlacementStatus PLACED
    $drive setDoNotTouch 1
}
puts "Clock adjust: uplink data pads driven by buffers beside their DDR cells"

# Drive the link clock mux from the dl_clk pad itself. The builder puts a buffer or a pair of weak
# inverters between them, which only add delay, and on-chip variation with it, to the forwarded
# clock and its data.
set a0 [$mux findITerm A0]
set pad_net [[[pad_of $block dl_clk] findITerm p2c] getNet]
set chain {}
set inverters 0
set net [$a0 getNet]
while {$net ne $pad_net && [$net getFirstOutput] ne "NULL" && [sink_count $net] == 1} {
    set inst [[$net getFirstOutput] getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} break
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} { incr inverters }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
}
if {$net eq $pad_net && $inverters % 2 == 0 && [llength $chain] > 0} {
    $a0 disconnect
    $a0 connect $pad_net
    remove_if_unloaded [lindex $chain 0]
    puts "Clock adjust: link clock mux takes dl_clk from its pad, [llength $chain] cells removed"
}

# Uplink: move the selects of the ten DDR cells off the builder's leaves onto a branch of their
# own, a buffer beside the link clock mux and two amid the DDR cells. On the builder's tree they
# shared five levels with the rest of the link domain, and the timer adds each level's variation
# to both sides of the window, since a clock that is data earns no reconvergence credit. The DDR
# flops stay on the leaves, behind the selects, which is the safe order. The selects are split in
# two halves by height, since one buffer may drive at most eight pins.
set ports {ul_clk ul_frame}
for {set lane 0} {$lane < 8} {incr lane} { lappend ports ul_data_$lane }
set selects {}
foreach port $ports {
    set driver [[[[[pad_of $block $port] findITerm c2p] getNet] getFirstOutput] getInst]
    while {[[$driver getMaster] getName] ne "sg13g2_mux2_2"} {
        set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    }
    set select [$driver findITerm S]
    if {[in_phase [$select getNet]] != [in_phase $link]} {
        utl::error FLW 992 "The select of the $port DDR cell is not in phase with the link clock."
    }
    lassign [$driver getLocation] x y
    lappend selects [list $y $x $select]
}
set selects [lsort -integer -index 0 $selects]
set half [expr {[llength $selects] / 2}]
set root [add_cell [$db findMaster sg13g2_buf_16] clock_uplink_root $link $mux_x $mux_y]
foreach group [list [lrange $selects 0 [expr {$half - 1}]] [lrange $selects $half end]] side {south north} {
    set sum_x 0
    set sum_y 0
    foreach item $group {
        lassign $item y x
        incr sum_x $x
        incr sum_y $y
    }
    set branch [add_cell [$db findMaster sg13g2_buf_16] clock_uplink_$side $root \
        [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    foreach item $group {
        set select [lindex $item 2]
        set old [[$select getNet] getFirstOutput]
        $select disconnect
        $select connect $branch
        if {$old ne "NULL"} { remove_if_unloaded [$old getInst] }
    }
}
puts "Clock adjust: [llength $selects] uplink DDR selects on a branch of their own, in two halves of $half"

# Test mode: feed the link clock mux from the core_clk tree net nearest it, in phase with the pad
set frontier [list [[[pad_of $block core_clk] findITerm p2c] getNet]]
set best ""
set distance 0
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
            lappend next $output
            if {[sink_count $output] >= 8 || ![in_phase $output]} continue
            lassign [$inst getLocation] x y
            set gap [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
            if {$best eq "" || $gap < $distance} {
                set best $output
                set distance $gap
            }
        }
    }
    set frontier $next
}
[$mux findITerm A1] connect $best
puts [format "Clock adjust: link clock mux takes core_clk from %s, %.0f um away" [$best getName] [ord::dbu_to_microns $distance]]
