# Scan enable tree

# Replace the buffers and inverters that design repair strung on scan_en, which run up to 33 deep,
# with a tree of fanout 8 built by location: the pins are taken in strips from south to north,
# alternating west-east and east-west, so that each run of eight lies together; a buffer at the
# centre of each run drives it, and the buffers are grouped the same way, level by level, up to
# the pad. Pins that took scan_en through an odd number of inverters get a tree of their own behind
# one inverter. The tree is the same in both modes, since scan_en is held constant in each.
set block [ord::get_db_block]
set db [ord::get_db]
set fanout 8

set root ""
foreach inst [$block getInsts] {
    if {[regexp {^pad_\d\d_scan_en\.} [$inst getName]]} { set root [[$inst findITerm p2c] getNet] }
}
if {$root eq ""} { utl::error FLW 981 "The scan_en pad is not in the netlist." }

proc loads_of {net} {
    lsearch -all -inline -not -exact [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? "" : $iterm} }] ""
}

proc output_of {inst} {
    [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet
}

# Collect the pins that scan_en reaches through buffers and inverters, each with its phase, and
# remove those cells
set sinks {0 {} 1 {}}
set cells {}
set frontier [list $root 0]
while {[llength $frontier]} {
    set next {}
    foreach {net phase} $frontier {
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master] && ![$inst isDoNotTouch]} {
                lappend next [output_of $inst] [expr {[string match sg13g2_inv_* $master] ? !$phase : $phase}]
                lappend cells $inst
            } else {
                dict lappend sinks $phase $iterm
            }
        }
    }
    set frontier $next
}
foreach phase {0 1} {
    foreach iterm [dict get $sinks $phase] { $iterm disconnect }
}
foreach inst $cells {
    set net [output_of $inst]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && $net ne $root} { odb::dbNet_destroy $net }
}

proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order pins in strips from south to north, alternating direction, and cut them into runs
proc runs_of {iterms strip fanout} {
    set keyed {}
    foreach iterm $iterms {
        lassign [pin_point $iterm] x y
        set band [expr {$y / $strip}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $iterm]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
    set runs {}
    for {set start 0} {$start < [llength $ordered]} {incr start $fanout} {
        lappend runs [lrange $ordered $start [expr {$start + $fanout - 1}]]
    }
    return $runs
}

# Pick a buffer by the span of the pins it drives, so that sparse pins such as the clock gates'
# test enables get a strong one
proc buffer_for {run} {
    set xs {}
    set ys {}
    foreach iterm $run {
        lassign [pin_point $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    foreach {limit size} {100 2 250 4 600 8} {
        if {$span < $limit} { return [[ord::get_db] findMaster sg13g2_buf_$size] }
    }
    return [[ord::get_db] findMaster sg13g2_buf_16]
}

proc add_at_centre {block master name run} {
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] connect $net
    set x 0
    set y 0
    foreach iterm $run {
        $iterm connect $net
        lassign [pin_point $iterm] px py
        incr x $px
        incr y $py
    }
    $inst setLocation [expr {$x / [llength $run] - [$master getWidth] / 2}] [expr {$y / [llength $run]}]
    $inst setPlacementStatus PLACED
    return [$inst findITerm A]
}

# Build the levels of one tree; each level's strips are wider, as its runs spread further
proc build_tree {block pins source prefix fanout} {
    set level 0
    set strip [ord::microns_to_dbu 40.0]
    set added 0
    while {[llength $pins] > $fanout} {
        set inputs {}
        set index 0
        foreach run [runs_of $pins $strip $fanout] {
            lappend inputs [add_at_centre $block [buffer_for $run] "${prefix}_${level}_$index" $run]
            incr index
            incr added
        }
        set pins $inputs
        set strip [expr {$strip * 3}]
        incr level
    }
    foreach iterm $pins { $iterm connect $source }
    return [list $added $level]
}

lassign [build_tree $block [dict get $sinks 0] $root scan_enable $fanout] added levels
set inverted [dict get $sinks 1]
if {[llength $inverted]} {
    set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_8] scan_enable_inverted]
    [$inverter findITerm A] connect $root
    set source [odb::dbNet_create $block scan_enable_inverted_out]
    [$inverter findITerm Y] connect $source
    $inverter setLocation {*}[[[lindex $inverted 0] getInst] getLocation]
    $inverter setPlacementStatus PLACED
    lassign [build_tree $block $inverted $source scan_enable_inverted $fanout] more
    incr added [expr {$more + 1}]
}
puts "Scan enable: [llength $cells] repair buffers and inverters replaced by a tree of $added cells in $levels levels\
    over [llength [dict get $sinks 0]] pins, and [llength $inverted] pins behind an inverter"
