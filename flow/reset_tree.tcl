# Reset trees

# Build the distribution of each synchronized reset by location, after global placement and before
# design repair. Left to repair, the core reset's 6,900 loads got chains of up to 32 buffers, and
# the paths to the farthest delay lines took over 5 ns. The loads are cut into groups of eight by
# recursive bisection along the longer side, so that each group lies together; a buffer at the
# centre of each group drives it, and the buffers are grouped the same way, level by level, up to
# one buffer beside the synchronizer. The synchronizer moves first to the centre of its own loads,
# not of every register with a reset pin, since spares and tied-off registers are not on the net.
# Every buffer and net of a tree is marked dont_touch, so that no later repair sizes, removes or
# buffers it; checks/reset_tree.tcl holds the routed layout to that.
set block [ord::get_db_block]
set db [ord::get_db]
set fanout 8

proc tree_loads {net} {
    lsearch -all -inline -not -exact [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? "" : $iterm} }] ""
}

proc tree_output {inst} {
    [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet
}

proc tree_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cut located pins into groups of at most fanout, each a multiple of fanout but the last
proc tree_groups {points fanout} {
    set count [llength $points]
    if {$count <= $fanout} { return [list $points] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set first [expr {(($count + $fanout - 1) / $fanout / 2) * $fanout}]
    concat [tree_groups [lrange $sorted 0 [expr {$first - 1}]] $fanout] [tree_groups [lrange $sorted $first end] $fanout]
}

# Pick a buffer by the half perimeter of its group
proc tree_buffer {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    foreach {limit size} {60 2 200 4 500 8} {
        if {$span < $limit} { return [[ord::get_db] findMaster sg13g2_buf_$size] }
    }
    return [[ord::get_db] findMaster sg13g2_buf_16]
}

proc tree_centre {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc tree_cell {block master name x y} {
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] connect $net
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return [list $inst $net]
}

# Build the levels of one tree over located pins, then one buffer at the source that drives the top
proc tree_levels {block pins source prefix fanout source_x source_y} {
    set points [lmap iterm $pins { concat [tree_point $iterm] [list $iterm] }]
    set level 0
    set added {}
    while {[llength $points] > 1} {
        set inputs {}
        set index 0
        set groups [tree_groups $points $fanout]
        if {[llength $groups] == 1} {
            lassign [list $source_x $source_y] x y
        }
        foreach group $groups {
            if {[llength $groups] > 1} { lassign [tree_centre $group] x y }
            lassign [tree_cell $block [tree_buffer $group] "${prefix}_${level}_$index" $x $y] inst net
            foreach point $group { [lindex $point 2] connect $net }
            lappend inputs [list $x $y [$inst findITerm A]]
            lappend added $inst
            incr index
        }
        set points $inputs
        incr level
    }
    [lindex $points 0 2] connect $source
    return [list $added $level]
}

# Take one reset's loads off its synthesis buffers and build its tree
proc tree_build {block name root_cell prefix fanout} {
    set driver [$block findInst $root_cell]
    if {$driver eq "NULL"} { utl::error FLW 970 "$name: $root_cell is not in the netlist." }
    set source [tree_output $driver]

    # Collect the loads through the buffers and inverters that synthesis put on the net, each with its phase
    set sinks {0 {} 1 {}}
    set cells {}
    set frontier [list $source 0]
    while {[llength $frontier]} {
        set next {}
        foreach {net phase} $frontier {
            foreach iterm [tree_loads $net] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^sg13g2_(buf|inv)_} $master] && ![$inst isDoNotTouch]} {
                    lappend next [tree_output $inst] [expr {[string match sg13g2_inv_* $master] ? !$phase : $phase}]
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
        set net [tree_output $inst]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && $net ne $source} { odb::dbNet_destroy $net }
    }
    set loads [concat [dict get $sinks 0] [dict get $sinks 1]]
    if {![llength $loads]} { utl::error FLW 971 "$name: no load on the net of $root_cell." }

    # Move the synchronizer, its bypass and the root to the centre of the loads
    lassign [tree_centre [lmap iterm $loads { tree_point $iterm }]] x y
    set synchronizer [join [lrange [split $root_cell .] 0 end-1] .]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match $synchronizer.* [$inst getName]]} continue
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    if {$moved < 3} { utl::error FLW 972 "$name: the synchronizer $synchronizer has $moved cells." }
    puts [format "Reset tree: %s synchronizer (%d cells) moved to (%.1f %.1f), the centre of its %d loads" $name $moved \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $loads]]

    # Build the tree; loads that took the reset through an odd number of inverters get their own behind one inverter
    lassign [tree_levels $block [dict get $sinks 0] $source $prefix $fanout $x $y] added levels
    set inverted [dict get $sinks 1]
    if {[llength $inverted]} {
        lassign [tree_cell $block [[ord::get_db] findMaster sg13g2_inv_4] ${prefix}_inverted $x $y] inverter net
        [$inverter findITerm A] connect $source
        lassign [tree_levels $block $inverted $net ${prefix}_inverted $fanout $x $y] more
        set added [concat $added [list $inverter] $more]
    }

    # Keep repair off the tree
    $source setDoNotTouch 1
    set sizes {}
    foreach inst $added {
        $inst setDoNotTouch 1
        [tree_output $inst] setDoNotTouch 1
        dict incr sizes [[$inst getMaster] getName]
    }
    puts "Reset tree: $name replaces [llength $cells] synthesis buffers and inverters by [llength $added] cells in\
        $levels levels over [llength [dict get $sinks 0]] loads and [llength $inverted] inverted loads ($sizes)"
}

tree_build $block core u_core.u_core_reset.u_bypass core_reset_tree $fanout
tree_build $block link u_core.u_link_reset.u_bypass link_reset_tree $fanout
global_connect
