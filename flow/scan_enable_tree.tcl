# Scan enable tree

# Replace the buffers that design repair strung on scan_en, which run up to 33 deep, with a tree of
# fanout 8 built by location: the pins are taken in strips from south to north, alternating west-east
# and east-west, so that each run of eight lies together; a buffer at the centre of each run drives
# it, and the buffers are grouped the same way, level by level, up to the pad. The tree is the same
# in both modes, since scan_en is held constant in each.
set block [ord::get_db_block]
set db [ord::get_db]
set fanout 8

set root ""
foreach inst [$block getInsts] {
    if {[regexp {^pad_\d\d_scan_en\.} [$inst getName]]} { set root [[$inst findITerm p2c] getNet] }
}
if {$root eq ""} { utl::error FLW 981 "The scan_en pad is not in the netlist." }

# Collect the pins that scan_en reaches through buffers, and remove those buffers
set sinks {}
set buffers {}
set frontier [list $root]
set removed 0
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
                lappend next [[$inst findITerm X] getNet]
                lappend buffers $inst
            } else {
                lappend sinks $iterm
            }
        }
    }
    set frontier $next
}
foreach iterm $sinks { $iterm disconnect }
foreach inst $buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && $net ne $root} { odb::dbNet_destroy $net }
    incr removed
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

# Build the levels; each level's strips are wider, as its runs spread further
set level 0
set strip [ord::microns_to_dbu 40.0]
set pins $sinks
set masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set added 0
while {[llength $pins] > $fanout} {
    set master [$db findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    set inputs {}
    set index 0
    foreach run [runs_of $pins $strip $fanout] {
        set name "scan_enable_${level}_$index"
        set inst [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block $name]
        [$inst findITerm X] connect $net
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
        lappend inputs [$inst findITerm A]
        incr index
        incr added
    }
    set pins $inputs
    set strip [expr {$strip * 3}]
    incr level
}
foreach iterm $pins { $iterm connect $root }
puts "Scan enable: $removed repair buffers replaced by a tree of $added buffers in $level levels over [llength $sinks] pins"
