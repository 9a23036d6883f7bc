# Floorplan and scan targets

# Usage: ODB=... STAGE=floorplan|placed CONFIG=flow/config.mk UTILIZATION=0.52 <openroad> -no_init -exit checks/floorplan.tcl
# Prints one line per target and "FLOORPLAN CHECK PASS" or "FLOORPLAN CHECK FAIL: N faults".

set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "FAIL: $text"
}
proc pass {text} {
    puts "PASS: $text"
}
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}
proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc contains {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx0 && $ay0 <= $by0 && $ax1 >= $bx1 && $ay1 >= $by1}]
}

# Read the flow's settings
set settings [dict create]
set config [open $::env(CONFIG)]
foreach line [split [read $config] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} { dict set settings $key $value }
}
close $config
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_PLACE_HALO} {
    if {![dict exists $settings $key]} { fail "the flow sets no $key" }
}

# Check the routing layers that the flow is given
if {[dict exists $settings MIN_ROUTING_LAYER] && [dict exists $settings MAX_ROUTING_LAYER]} {
    set layers "[dict get $settings MIN_ROUTING_LAYER]-[dict get $settings MAX_ROUTING_LAYER]"
    if {$layers eq "Metal1-Metal5"} { pass "signal routing on $layers" } else { fail "signal routing on $layers, not Metal1-Metal5" }
}

read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set keepout_size [ord::microns_to_dbu 300.0]
set keepout [list [expr {[$core xMax] - $keepout_size}] [expr {[$core yMax] - $keepout_size}] [$core xMax] [$core yMax]]
set halo [ord::microns_to_dbu [lindex [dict get $settings MACRO_PLACE_HALO] 0]]

# Measure the starting utilization on the floorplan
if {$::env(STAGE) eq "floorplan"} {
set free [expr {double([$core dx]) * [$core dy] - double($keepout_size) * $keepout_size}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set free [expr {$free - double([$master getWidth] + 2 * $halo) * ([$master getHeight] + 2 * $halo)}]
    } elseif {[$master isCore] && ![string match sg13g2_fill* [$master getName]]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set utilization [expr {100.0 * $cell_area / $free}]
set text [format "starting utilization %.1f%% of the core left after SRAMs, halos and keep-out" $utilization]
set target [expr {100.0 * $::env(UTILIZATION)}]
if {abs($utilization - $target) <= 1.0} { pass $text } else { fail [format "%s, not %.0f +- 1%%" $text $target] }
}

# Check the placed design for the rest
if {$::env(STAGE) eq "placed"} {

# Check the die: square
if {[$die dx] == [$die dy]} { pass "square die of [um [$die dx]] um" } else { fail "die [um [$die dx]] x [um [$die dy]] um is not square" }

# Check the keep-out: blocked for placement and for Metal1 to Metal5, and empty
set blocked 0
foreach blockage [$block getBlockages] {
    if {[contains [corners [$blockage getBBox]] $keepout]} { set blocked 1 }
}
if {$blocked} { pass "placement blockage over the 300 x 300 um keep-out" } else { fail "no placement blockage covers the keep-out" }
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set found 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [contains [corners $box] $keepout]} { set found 1 }
    }
    if {$found} { pass "routing blockage over the keep-out on $layer" } else { fail "no routing blockage over the keep-out on $layer" }
}
set inside {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad] && [overlaps [corners [$inst getBBox]] $keepout]} { lappend inside [$inst getName] }
}
if {[llength $inside] == 0} { pass "no cell in the keep-out" } else { fail "[llength $inside] cells in the keep-out, such as [lindex $inside 0]" }

# Check the macros: R0 or MX only
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    if {[$inst getOrient] ni {R0 MX}} { fail "macro [$inst getName] is placed [$inst getOrient]" }
}
if {$macros == 11} { pass "11 macros" } else { fail "$macros macros, not 11" }

# Check the pads: each on its side, in bond order
set sides {west south east north}
set pads [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^pad_(\d\d)_(\w+)\.u_pad$} [$inst getName] -> number name]} {
        dict set pads [scan $number %d] $inst
    }
}
if {[dict size $pads] != 64} { fail "[dict size $pads] pads, not 64" }
set previous ""
for {set pin 1} {$pin <= 64 && [dict size $pads] == 64} {incr pin} {
    set inst [dict get $pads $pin]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [lindex $sides [expr {($pin - 1) / 16}]]
    set actual [expr {$x < [$core xMin] ? "west" : $x > [$core xMax] ? "east" : $y < [$core yMin] ? "south" : $y > [$core yMax] ? "north" : "core"}]
    if {$actual ne $side} { fail "pin $pin ([$inst getName]) is on the $actual side, not $side" }
    if {$previous ne "" && ($pin - 1) % 16 != 0} {
        lassign $previous px py
        set ordered [dict get {west {$y < $py} south {$x > $px} east {$y > $py} north {$x < $px}} $side]
        if {![expr $ordered]} { fail "pin $pin ([$inst getName]) is out of bond order on the $side side" }
    }
    set previous [list $x $y]
}
if {$failures == 0} { pass "64 pads on their sides in bond order" }

# Trace a net forward to the scan input of the next chain element, through buffers, inverters and delay cells.
# A functional output pad on the way is passed by, since a flop that drives one also feeds the chain.
proc next_element {net} {
    set front [list $net]
    for {set depth 0} {$depth < 32 && [llength $front]} {incr depth} {
        set following {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} { return $inst }
                if {[string match sg13g2_dllrq* $master] && $pin eq "D"} { return $inst }
                if {[string match sg13g2_IOPadOut* $master] && [string match pad_??_scan_out_* [$inst getName]]} { return $inst }
                if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend following [$out getNet] }
                    }
                }
            }
        }
        set front $following
    }
    return ""
}

# Check the scan chains: four, from scan_in on the south to scan_out on the north, every flop once.
# Spare flops stay off the chains until a fix puts them to use.
set flops 0
set spares 0
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        if {[string match sg13g2_sdf* $master]} { incr spares }
        continue
    }
    if {[string match sg13g2_sdf* $master]} { incr flops }
    if {[regexp {^sg13g2_df} $master]} { lappend plain [$inst getName] }
}
if {[llength $plain] == 0} { pass "every flip-flop is a scan flop ($flops, and $spares spares)" } else { fail "[llength $plain] flops are not scan flops, such as [lindex $plain 0]" }
set lengths {}
set seen 0
for {set chain 0} {$chain < 4} {incr chain} {
    if {![dict exists $pads 17]} break
    set input ""
    set output ""
    foreach inst [dict values $pads] {
        if {[string match "pad_??_scan_in_${chain}.u_pad" [$inst getName]]} { set input $inst }
        if {[string match "pad_??_scan_out_${chain}.u_pad" [$inst getName]]} { set output $inst }
    }
    set element [next_element [[$input findITerm p2c] getNet]]
    set length 0
    set last ""
    while {$element ne "" && $element ne $output && $length <= $flops} {
        if {[string match sg13g2_sdf* [[$element getMaster] getName]]} { incr length; set last $element }
        set element [next_element [[$element findITerm Q] getNet]]
    }
    if {$element ne $output} {
        fail "chain $chain from [$input getName] does not reach [$output getName] (broken after $length flops)"
        continue
    }
    if {$last ne "" && [string match *first_stage* [$last getName]]} { fail "chain $chain ends on a synchronizer's first stage" }
    lappend lengths $length
    incr seen $length
}
if {[llength $lengths] == 4} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$seen == $flops} { pass "4 chains hold all $flops scan flops" } else { fail "the 4 chains hold $seen of $flops scan flops" }
    if {$spread <= 2} { pass "chains balanced: $lengths" } else { fail "chains unbalanced: $lengths" }
}
}

if {$failures} {
    puts "FLOORPLAN CHECK FAIL: $failures faults"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
