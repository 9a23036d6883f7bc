# Reset tree check

# Trace each synchronized reset from its bypass cell through every buffer and inverter to its
# loads. Every cell on the way must be one that the flow built for the tree, under the tree's name
# and marked dont_touch, every net dont_touch and at most eight loads, and no tree cell may be left
# off the net. A buffer that repair or an ECO added after placement fails the check.
read_db $::env(ODB)
set block [ord::get_db_block]
set fanout 8
set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "FAIL: $text"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach {name root prefix} {core u_core.u_core_reset.u_bypass core_reset_tree link u_core.u_link_reset.u_bypass link_reset_tree} {
    set driver [$block findInst $root]
    if {$driver eq "NULL"} {
        fail "$name: $root is not in the layout"
        continue
    }
    lassign [pin_point [$driver findITerm X]] root_x root_y

    # Walk the tree level by level from the bypass cell
    set cells 0
    set loads 0
    set depth 0
    set longest 0
    set sizes {}
    set seen {}
    set frontier [list [output_net $driver]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {![$net isDoNotTouch]} { fail "$name: net [$net getName] is not dont_touch" }
            set net_loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_antenna* $master]} continue
                incr net_loads
                if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                    if {![string match ${prefix}_* [$inst getName]]} {
                        fail "$name: [$inst getName] ($master) on [$net getName] was not built with the tree"
                    } elseif {![$inst isDoNotTouch]} {
                        fail "$name: [$inst getName] is not dont_touch"
                    }
                    incr cells
                    dict incr sizes $master
                    dict set seen [$inst getName] 1
                    lappend next [output_net $inst]
                } else {
                    incr loads
                    lassign [pin_point $iterm] x y
                    set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
                    if {$distance > $longest} { set longest $distance }
                }
            }
            if {$net_loads > $fanout} { fail "$name: net [$net getName] has $net_loads loads" }
        }
        set frontier $next
        if {[llength $next]} { incr depth }
    }

    # Every cell under the tree's name must still be on it
    set built 0
    foreach inst [$block getInsts] {
        if {![string match ${prefix}_* [$inst getName]]} continue
        incr built
        if {![dict exists $seen [$inst getName]]} { fail "$name: [$inst getName] is off the tree" }
    }
    if {!$built} { fail "$name: no cell of the tree $prefix is in the layout" }
    puts [format "Reset tree: %s, %d cells in %d levels over %d loads, farthest load %.0f um from the bypass cell (%s)" \
        $name $cells $depth $loads [ord::dbu_to_microns $longest] $sizes]
}

if {$failures} {
    puts "RESET TREE CHECK FAILED: $failures faults"
    exit 1
}
puts "RESET TREE CHECK PASSED"
