# Scan chains

# Stitch four balanced chains by location after a first global placement. Each chain runs from its
# scan_in pad on the south side, through one vertical band of the core from south to north, to its
# scan_out pad on the north side. Flops of the link domain and flops on falling edges sit at the head
# of the chain whose band lies nearest them, falling edges first, since a rising flop ahead of a
# falling one would pass its bit on within one cycle. A lockup latch stands at each change of clock or
# edge: it is shut in the phase after the launching edge, or, behind a falling flop, until the rising
# edge of the flop that follows.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 4
set strip_height [ord::microns_to_dbu 30.0]

# Place once if the step before left the cells unplaced
set placed 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && ![$inst isPlaced]} { set placed 0; break }
}
if {!$placed} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc find_pad {port} {
    upvar block block
    foreach inst [$block getInsts] {
        if {[regexp "^pad_\\d\\d_${port}\\." [$inst getName]]} { return $inst }
    }
    utl::error FLW 951 "The pad of $port is not in the netlist."
}

# Trace a clock pin back to its root, counting inversions
proc clock_root {iterm} {
    set inverted 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return [list none $inverted] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list [$net getName] $inverted] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *u_link_clock_mux.u_mux [$inst getName]]} { return [list link $inverted] }
        if {[[$inst getMaster] isPad]} { return [list [$inst getName] $inverted] }
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list [$inst getName] $inverted]
        }
    }
    return [list deep $inverted]
}

# A synchronizer's first stage must not end a chain: its output would reach a pin
proc first_stage {inst} {
    upvar roots roots
    if {[string match *first_stage* [$inst getName]]} { return 1 }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 1 }
    set source [$driver getInst]
    if {[[$source getMaster] isPad]} { return 1 }
    if {[dict exists $roots $source] && [dict get $roots $source] ne [dict get $roots $inst]} { return 1 }
    return 0
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in strips from south to north, alternating west-east and east-west
proc snake {flops} {
    upvar strip_height strip_height
    set keyed {}
    foreach inst $flops {
        lassign [center $inst] x y
        set strip [expr {$y / $strip_height}]
        set along [expr {$strip % 2 ? -$x : $x}]
        lappend keyed [list $strip $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Group the scan flops by clock root and edge
set roots [dict create]
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdfrbpq?_[12]$} [[$inst getMaster] getName]]} continue
    set key [clock_root [$inst findITerm CLK]]
    dict set roots $inst $key
    dict lappend groups $key $inst
}
set main_key ""
dict for {key flops} $groups {
    puts "Scan: clock [lindex $key 0] [expr {[lindex $key 1] ? {falling} : {rising}}], [llength $flops] flops"
    if {$main_key eq "" || [llength $flops] > [llength [dict get $groups $main_key]]} { set main_key $key }
}
set head {}
set head_keys [lsort -index 1 -integer -decreasing [lsort [lsearch -all -inline -not -exact [dict keys $groups] $main_key]]]
foreach key $head_keys { lappend head [snake [dict get $groups $key]] }
set head_count [llength [concat {*}$head]]

# Cut the main flops, west to east, into bands that make chains of equal length
set main [lmap item [lsort -integer -index 0 [lmap inst [dict get $groups $main_key] { list [lindex [center $inst] 0] $inst }]] { lindex $item 1 }]
set total [expr {[llength $main] + $head_count}]
set head_chain 0
if {$head_count} {
    set head_x 0
    foreach inst [concat {*}$head] { incr head_x [lindex [center $inst] 0] }
    set head_x [expr {$head_x / $head_count}]
    set west [llength [lsearch -all -inline -not -exact [lmap inst $main { expr {[lindex [center $inst] 0] < $head_x} }] 0]]
    set head_chain [expr {min($chain_count - 1, $west * $chain_count / [llength $main])}]
}
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {($total * ($chain + 1)) / $chain_count - ($total * $chain) / $chain_count}]
    set members {}
    if {$chain == $head_chain} {
        set size [expr {$size - $head_count}]
        foreach flops $head {
            lappend members {*}$flops lockup
        }
    }
    lappend members {*}[snake [lrange $main $start [expr {$start + $size - 1}]]]
    incr start $size
    lappend chains $members
}

# End no chain on a synchronizer's first stage
set chains [lmap members $chains {
    set last [expr {[llength $members] - 1}]
    set other $last
    while {$other > 0 && ([lindex $members $other] eq "lockup" || [first_stage [lindex $members $other]])} { incr other -1 }
    if {$other != $last} {
        set moved [lindex $members $other]
        set members [lreplace $members $other $other]
        lappend members $moved
    }
    set members
}]

# Wire the chains
set tie_high [$db findMaster sg13g2_tiehi]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set lockups 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[[find_pad scan_in_$chain] findITerm p2c] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in_${chain}_core]
        [[find_pad scan_in_$chain] findITerm p2c] connect $net
    }
    set previous ""
    set length 0
    set members [lindex $chains $chain]
    foreach member $members next [lrange $members 1 end] {
        if {$member eq "lockup"} {
            set gate [[$previous findITerm CLK] getNet]
            if {[lindex [dict get $roots $previous] 1] && ![lindex [dict get $roots $next] 1]} {
                set gate [[$next findITerm CLK] getNet]
            }
            set name "scan_lockup_$lockups"
            set latch [odb::dbInst_create $block $lockup_master $name]
            set tie [odb::dbInst_create $block $tie_high "${name}_tie"]
            set tie_net [odb::dbNet_create $block "${name}_reset_n"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect $gate
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $net
            lassign [$previous getLocation] x y
            foreach inst [list $latch $tie] {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
            }
            puts $report "$chain lockup $name"
            incr lockups
            continue
        }
        set input [$member findITerm SCD]
        $input disconnect
        $input connect $net
        set net [[$member findITerm Q] getNet]
        set previous $member
        incr length
        puts $report "$chain [$member getName]"
    }

    # Drive the scan output pad from the last flop, in place of the constant
    set output [[find_pad scan_out_$chain] findITerm c2p]
    set old [$output getNet]
    $output disconnect
    $output connect $net
    if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
        set tie [[$old getFirstOutput] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
    }
    puts "Scan: chain $chain has $length flops, from [[lindex [lindex $chains $chain] 0] getName] to [$previous getName]"
}
close $report
global_connect
puts "Scan: $lockups lockup latches"
