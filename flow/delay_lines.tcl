# Delay lines

# Lay each of the 16 lines out as one row of abutted taps (delay cell, then buffer) running east from
# the core's west edge: the lead line four rows above the centre of its channel's hit pad, the trail
# line four rows below it. The six rows between them hold the two lines' sample flops, three rows a
# line, each flop under or over its own tap, so that every tap drives the same short wire. All of them
# are fixed; the placer puts the resample ranks and decoders around them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set west_gap [expr {4 * $site_width}]

# Find the row at the core's west edge whose bottom lies nearest a height
proc row_at {y} {
    upvar block block core core
    set best ""
    set distance 0
    foreach row [$block getRows] {
        if {[[$row getBBox] xMin] != [$core xMin]} continue
        set gap [expr {abs([lindex [$row getOrigin] 1] - $y)}]
        if {$best eq "" || $gap < $distance} {
            set best $row
            set distance $gap
        }
    }
    return $best
}

proc find {name} {
    upvar block block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 921 "$name is not in the netlist." }
    return $inst
}

proc fix_at {inst x row} {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
}

# Find the sample flops by line and bit; their names carry the register's cell tag
set samples [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_core\.channel\[(\d)\]\.u_(lead|trail)_line\.sample\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> channel line bit]} {
        dict set samples "u_core.channel\[$channel\].u_${line}_line" $bit $inst
    }
}

# Place one line: taps in its row, sample flops in the three rows toward the channel centre
proc place_line {prefix row step} {
    upvar block block core core west_gap west_gap row_height row_height samples samples
    set start [expr {[$core xMin] + $west_gap}]
    set x $start
    set taps {}
    for {set k 0} {$k < 64} {incr k} {
        lappend taps $x
        foreach cell {u_delay u_buffer} {
            set inst [find "$prefix.tap\[$k\].$cell"]
            fix_at $inst $x $row
            set x [expr {$x + [[$inst getMaster] getWidth]}]
        }
    }
    set y [lindex [$row getOrigin] 1]
    if {![dict exists $samples $prefix] || [dict size [dict get $samples $prefix]] != 64} {
        utl::error FLW 923 "$prefix lacks sample flops."
    }
    set flops [dict get $samples $prefix]
    for {set k 0} {$k < 64} {incr k} {
        set flop_row [row_at [expr {$y + $step * (1 + $k % 3) * $row_height}]]
        fix_at [dict get $flops $k] [lindex $taps $k] $flop_row
    }
    return [ord::dbu_to_microns [expr {$x - [$core xMin]}]]
}

# Center each channel on its hit pad
for {set channel 0} {$channel < 8} {incr channel} {
    set pad ""
    foreach inst [$block getInsts] {
        if {[regexp "^pad_\\d\\d_hit_$channel\\." [$inst getName]]} { set pad $inst }
    }
    if {$pad eq ""} { utl::error FLW 922 "The pad of hit\[$channel\] is not in the netlist." }
    set box [$pad getBBox]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    set lead_row [row_at [expr {$center + 4 * $row_height}]]
    set trail_row [row_at [expr {$center - 4 * $row_height}]]
    set length [place_line u_core.channel\[$channel\].u_lead_line $lead_row -1]
    place_line u_core.channel\[$channel\].u_trail_line $trail_row 1
    puts [format "Delay lines: channel %d at %.2f and %.2f um, %.2f um long" $channel \
        [ord::dbu_to_microns [lindex [$lead_row getOrigin] 1]] [ord::dbu_to_microns [lindex [$trail_row getOrigin] 1]] $length]
}
