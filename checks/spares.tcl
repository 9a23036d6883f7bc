# Spare cell check

# A unit's region is the box from the 10th to the 90th percentile of the centres of its own movable
# cells, in x and in y, widened by 10 um on every side for legalization. A spare counts for a region
# if its name gives that unit, its centre lies in the box and its output is still open.
read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set kinds {inv buf nand2 nor2 xor2 a21oi mux2 flop}
set widening [ord::microns_to_dbu 10.0]
set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "FAIL: $text"
}
proc um {dbu} { format %.1f [ord::dbu_to_microns $dbu] }

proc percentile {values fraction} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# List the units by the name that their spares carry and their instance prefix
set units {}
for {set channel 0} {$channel < 8} {incr channel} {
    foreach unit {lead_line trail_line frontend fifo bank} {
        lappend units channel${channel}_$unit "u_core.channel\[$channel\].u_$unit."
    }
}
foreach unit {arbiter correction calibration acquisition registers link_rx link_tx} {
    lappend units $unit u_core.u_$unit.
}

# Gather the units' movable cells, the delay-line rows and the spares
set centres [dict create]
set bands [dict create]
set spares {}
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![string match sg13g2_fill* [[$inst getMaster] getName]]} { incr placed }
    if {[regexp {^spare_} $name]} {
        lappend spares $inst
    } elseif {[$inst isFixed] && [regexp {^u_core\.channel\[(\d)\]\.u_(?:lead|trail)_line\.(?:tap|sample)\[} $name -> channel]} {
        if {[dict exists $bands $channel]} {
            lassign [dict get $bands $channel] x0 y0 x1 y1
            set extent [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
        dict set bands $channel $extent
    } elseif {![$inst isFixed] && [regexp {^u_core\.(?:channel\[\d\]\.)?u_[a-z_]+\.} $name prefix]} {
        dict lappend centres $prefix [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set side [ord::microns_to_dbu 300.0]
set keepout [list [expr {[$core xMax] - $side}] [expr {[$core yMax] - $side}] [$core xMax] [$core yMax]]
puts "Spares: [llength $spares] spare and tie cells among $placed placed cells"

# Find each unit's region
set regions [dict create]
foreach {unit prefix} $units {
    if {![dict exists $centres $prefix]} {
        fail "$unit has no movable cells"
        continue
    }
    set points [dict get $centres $prefix]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    dict set regions $unit [list [expr {[percentile $xs 0.1] - $widening}] [expr {[percentile $ys 0.1] - $widening}] \
        [expr {[percentile $xs 0.9] + $widening}] [expr {[percentile $ys 0.9] + $widening}]]
    dict set counts $unit cells [llength $points]
}

# Check each spare's place, ties, output and protection, and count it by unit and kind
set count [dict create]
set used 0
set outside 0
set total 0
foreach inst $spares {
    set name [$inst getName]
    if {![regexp {^spare_(.+)_(\d+)_([a-z0-9]+)$} $name -> unit group kind]} {
        fail "$name does not follow spare_UNIT_GROUP_KIND"
        continue
    }
    set box [$inst getBBox]
    set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[overlaps $extent $keepout]} { fail "$name lies in the keep-out" }
    dict for {channel band} $bands {
        if {[overlaps $extent $band]} { fail "$name lies in the delay-line rows of channel $channel" }
    }
    if {![$inst isDoNotTouch] && $kind ne "flop"} { fail "$name is not dont_touch" }
    if {[regexp {^tie\d+$} $kind]} continue
    if {$kind ni $kinds} {
        fail "$name is of an unknown kind"
        continue
    }
    if {![dict exists $regions $unit]} {
        fail "$name names no unit"
        continue
    }

    # A spare whose output drives a load is in use. Every input of a free one must hang on a tie
    # cell, a flop's clock on the core clock.
    set open 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set open 0
        }
    }
    foreach iterm [$inst getITerms] {
        if {!$open || ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL"} {
            fail "$name/$pin is not driven"
            continue
        }
        set source [[[$driver getInst] getMaster] getName]
        if {$pin eq "CLK"} {
            if {[string match sg13g2_tie* $source]} { fail "$name/$pin is tied" }
        } elseif {![string match sg13g2_tie* $source]} {
            fail "$name/$pin is driven by $source, not tied"
        }
    }
    if {!$open} {
        incr used
        continue
    }
    lassign $extent x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    lassign [dict get $regions $unit] rx0 ry0 rx1 ry1
    if {$x < $rx0 || $x > $rx1 || $y < $ry0 || $y > $ry1} {
        incr outside
        continue
    }
    dict incr count "$unit $kind"
    dict incr count "$unit all"
    dict incr count "all $kind"
    incr total
}

# Print the table and fail each region without a spare
set header [format "%-20s %27s %6s" region "region (um)" cells]
foreach kind $kinds { append header [format " %5s" $kind] }
puts "Spares: $header  total   per 100 cells"
foreach {unit prefix} $units {
    if {![dict exists $regions $unit]} continue
    lassign [dict get $regions $unit] x0 y0 x1 y1
    set cells [dict get $counts $unit cells]
    set line [format "%-20s %6s %6s %6s %6s %6d" $unit [um $x0] [um $y0] [um $x1] [um $y1] $cells]
    foreach kind [concat $kinds all] {
        append line [format " %5d" [expr {[dict exists $count "$unit $kind"] ? [dict get $count "$unit $kind"] : 0}]]
    }
    set in_region [expr {[dict exists $count "$unit all"] ? [dict get $count "$unit all"] : 0}]
    puts [format "Spares: %s   %5.1f" $line [expr {100.0 * $in_region / $cells}]]
    if {$in_region == 0} {
        fail "$unit has no spare in its region"
    } elseif {100.0 * $in_region / $cells < 0.75} {
        fail [format "%s has %.2f spares per 100 cells in its region, under 0.75" $unit [expr {100.0 * $in_region / $cells}]]
    }
}
set line [format "%-20s %27s %6s" all "" ""]
foreach kind $kinds {
    append line [format " %5d" [expr {[dict exists $count "all $kind"] ? [dict get $count "all $kind"] : 0}]]
}
puts [format "Spares: %s %5d" $line $total]
puts [format "Spares: %d free in their regions (%.2f%% of the placed cells), %d outside them, %d in use" \
    $total [expr {100.0 * $total / $placed}] $outside $used]

if {$failures} {
    puts "SPARES CHECK FAIL: $failures faults"
    exit 1
}
puts "SPARES CHECK PASS"
