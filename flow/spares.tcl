# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set margin [ord::microns_to_dbu 10.0]
set strip_height [ord::microns_to_dbu 40.0]

# List the units by the name that their spares carry, their instance prefix, cells per group of
# spares and fewest groups. Control logic gets a group of four for every 150 of its cells, data paths
# one for every 400, rounded up, which gives each region 1% of its cells or more.
set units {}
for {set channel 0} {$channel < 8} {incr channel} {
    foreach unit {lead_line trail_line frontend fifo} {
        lappend units [list channel${channel}_$unit "u_core.channel\[$channel\].u_$unit." 400 1]
    }
    lappend units [list channel${channel}_bank "u_core.channel\[$channel\].u_bank." 150 2]
}
foreach unit {arbiter correction calibration} {
    lappend units [list $unit u_core.u_$unit. 400 2]
}
foreach unit {acquisition registers link_rx link_tx} {
    lappend units [list $unit u_core.u_$unit. 150 2]
}

# Define the two flavours of group by kind and master, %d standing for the drive. They alternate
# from group to group through the list above, so the lead and trail lines of a channel get one each,
# as do its front end and FIFO. A unit's groups take drive 1 in pairs, then drive 2. Flops stay at
# drive 1, since repair sizes a free flop without load down to it.
set flavours {
    {inv sg13g2_inv_%d nand2 sg13g2_nand2_%d nor2 sg13g2_nor2_%d flop sg13g2_sdfrbpq_1}
    {buf sg13g2_buf_%d xor2 sg13g2_xor2_1 a21oi sg13g2_a21oi_%d mux2 sg13g2_mux2_%d}
}

# Tie every input low, a flop's reset too, which holds it cleared. One tie cell serves at most
# eight inputs, the library's fanout limit.
set tie_master [$db findMaster sg13g2_tielo]
set tie_loads 8

# Hang spare flops on the core clock, as sinks of its tree. A tied clock would leave them unclocked,
# which the placement check fails, and a later fix would need a clock that no tree balances.
set clock ""
foreach inst [$block getInsts] {
    if {[regexp {^pad_\d\d_core_clk\.} [$inst getName]]} { set clock [[$inst findITerm p2c] getNet] }
}
if {$clock eq "" || $clock eq "NULL"} { utl::error FLW 981 "The core clock pad has no net." }

proc percentile {values fraction} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# Find each channel's delay-line rows (taps and sample flops, fixed) and the keep-out, widened by
# the margin
set bands [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![$inst isFixed] || ![regexp {^u_core\.channel\[(\d)\]\.u_(?:lead|trail)_line\.(?:tap|sample)\[} $name -> channel]} continue
    set box [$inst getBBox]
    set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $bands $channel]} {
        lassign [dict get $bands $channel] x0 y0 x1 y1
        set extent [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set bands $channel $extent
}
set avoid [lmap extent [dict values $bands] {
    lassign $extent x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}]
set side [ord::microns_to_dbu 300.0]
lappend avoid [list [expr {[$core xMax] - $side - $margin}] [expr {[$core yMax] - $side - $margin}] [$core xMax] [$core yMax]]

# Gather each unit's movable cells by their centres
set members [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![[$inst getMaster] isCore]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_core\.(?:channel\[\d\]\.)?u_[a-z_]+\.} $name prefix]} continue
    set box [$inst getBBox]
    dict lappend members $prefix [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place each unit's groups at cells sampled from its middle
set total 0
set ties 0
set flavour 0
foreach unit $units {
    lassign $unit unit_name prefix cells_per_group fewest
    if {![dict exists $members $prefix]} { utl::error FLW 982 "No placed cells begin with $prefix." }
    set points [dict get $members $prefix]
    set groups [expr {max($fewest, int(ceil(double([llength $points]) / $cells_per_group)))}]

    # Take candidates from the middle of the unit, 20th to 80th percentile in each axis, clear of the
    # lines and the keep-out
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set middle [list [percentile $xs 0.2] [percentile $ys 0.2] [percentile $xs 0.8] [percentile $ys 0.8]]
    set candidates {}
    foreach point $points {
        lassign $point x y
        if {![inside $x $y $middle]} continue
        set clear 1
        foreach box $avoid { if {[inside $x $y $box]} { set clear 0 } }
        if {$clear} { lappend candidates $point }
    }
    # A unit whose cells all lie among its delay line's rows takes points at its own cells there, so that
    # its spares stay in its region; only the keep-out is avoided then
    if {[llength $candidates] < $groups} {
        set candidates {}
        foreach point $points {
            lassign $point x y
            if {[inside $x $y $middle] && ![inside $x $y [lindex $avoid end]]} { lappend candidates $point }
        }
        puts "Spares: $prefix takes points among its line's rows"
    }
    if {[llength $candidates] < $groups} { utl::error FLW 983 "$prefix has too few cells clear of the lines and keep-out." }

    # Order the candidates in strips from south to north, alternating west-east and east-west, and
    # take the middle cell of each of equal shares
    set keyed [lmap point $candidates {
        lassign $point x y
        set strip [expr {$y / $strip_height}]
        list $strip [expr {$strip % 2 ? -$x : $x}] $x $y
    }]
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

    for {set group 0} {$group < $groups} {incr group} {
        lassign [lrange [lindex $ordered [expr {int(($group + 0.5) * [llength $ordered] / $groups)}]] 2 3] x y
        set drive [expr {1 + ($group / 2) % 2}]
        set loads $tie_loads
        set tie_net NULL
        set tie_count 0

        # Lay the group out in a row from the sampled point, for detailed placement to legalize
        foreach {kind pattern} [lindex $flavours [expr {$flavour % 2}]] {
            set master [$db findMaster [string map [list %d $drive] $pattern]]
            set inst [odb::dbInst_create $block $master spare_${unit_name}_${group}_$kind]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + [$master getWidth]}]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock
                    continue
                }

                # Start a new tie cell beside the group once the last one has its eight loads
                if {$loads == $tie_loads} {
                    set tie [odb::dbInst_create $block $tie_master spare_${unit_name}_${group}_tie$tie_count]
                    set tie_net [odb::dbNet_create $block spare_${unit_name}_${group}_low$tie_count]
                    [$tie findITerm L_LO] connect $tie_net
                    $tie setLocation $x $y
                    $tie setPlacementStatus PLACED
                    $tie setDoNotTouch 1
                    set x [expr {$x + [$tie_master getWidth]}]
                    set loads 0
                    incr tie_count
                    incr ties
                }
                $iterm connect $tie_net
                incr loads
            }

            # Keep repair from removing or resizing the gates. A dont_touch flop would stop the tree
            # builder, so flops stay free.
            if {$kind ne "flop"} { $inst setDoNotTouch 1 }
            incr total
        }
        incr flavour
    }
    puts "Spares: $unit_name, [llength $points] cells, [expr {$groups * [llength [lindex $flavours 0]] / 2}] spares"
}

# Connect the new cells' supplies
global_connect
puts "Spares: $total cells and $ties tie cells"
