# Revision tie cells

# Fix the gate that each revision bit drives on its nearest legal site, then its tie cell in the row
# above and the spare of the other polarity in the row above that, each with its output pin over the
# gate's input pin, ahead of legalization. A revision step then moves one straight Metal2 wire from
# the tie cell's pin to the spare's, over the same track. Placed side by side in the gate's row, the
# pair needed a horizontal wire, and the router took four of eight nets up to Metal3 and beyond.
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Report whether a span of a row is clear of fixed cells
proc clear {row left right} {
    upvar block block
    set box [$row getBBox]
    if {$left < [$box xMin] || $right > [$box xMax]} { return 0 }
    foreach inst [$block getInsts] {
        if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} continue
        set cell [$inst getBBox]
        if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin] && [$cell xMin] < $right && [$cell xMax] > $left} { return 0 }
    }
    return 1
}

proc row_at {y} {
    upvar block block
    foreach row [$block getRows] {
        if {[lindex [$row getOrigin] 1] == $y} { return $row }
    }
    return ""
}

proc centre_x {iterm} {
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Fix a cell in a row at the clear site nearest to a place, judged by where its pin then lands
proc fix_near {inst iterm row target} {
    upvar block block site_width site_width
    set origin [lindex [$row getOrigin] 0]
    set width [[$inst getMaster] getWidth]
    $inst setOrient [$row getOrient]
    $inst setLocation $target [lindex [$row getOrigin] 1]
    set offset [expr {[centre_x $iterm] - $target}]
    set home [expr {$origin + (($target - $offset - $origin) / $site_width) * $site_width}]
    for {set step 0} {$step < 200} {incr step} {
        foreach left [list [expr {$home - $step * $site_width}] [expr {$home + $step * $site_width}]] {
            if {[clear $row $left [expr {$left + $width}]]} {
                $inst setLocation $left [lindex [$row getOrigin] 1]
                $inst setPlacementStatus FIRM
                return [expr {abs([centre_x $iterm] - $target)}]
            }
        }
    }
    utl::error FLW 995 "No clear sites for [$inst getName]."
}

for {set bit 0} {$bit < 8} {incr bit} {
    set tie [$block findInst u_core.u_registers.u_revision_tie_$bit]
    set spare [$block findInst u_core.u_registers.u_revision_spare_$bit]
    if {$tie eq "NULL" || $spare eq "NULL"} { utl::error FLW 991 "Revision bit $bit lacks its tie cells." }
    set tie_pin [output_iterm $tie]
    set spare_pin [output_iterm $spare]
    if {$tie_pin eq "NULL" || [$tie_pin getNet] eq "NULL"} { utl::error FLW 993 "Revision bit $bit has no net." }
    set loads {}
    foreach iterm [[$tie_pin getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { utl::error FLW 992 "Revision bit $bit drives [llength $loads] pins, not one." }
    set gate_pin [lindex $loads 0]
    set gate [$gate_pin getInst]
    $gate setDoNotTouch 1

    # Take the row nearest to the gate that has two rows above it
    lassign [$gate getLocation] x y
    set row ""
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        set bottom [lindex [$candidate getOrigin] 1]
        if {[row_at [expr {$bottom + $row_height}]] eq "" || [row_at [expr {$bottom + 2 * $row_height}]] eq ""} continue
        if {$row eq "" || abs($bottom - $y) < $best} {
            set row $candidate
            set best [expr {abs($bottom - $y)}]
        }
    }
    if {$row eq ""} { utl::error FLW 994 "No rows for revision bit $bit." }
    set bottom [lindex [$row getOrigin] 1]

    # Fix the gate, then the tie cell and the spare over its input pin
    fix_near $gate $gate_pin $row $x
    set target [centre_x $gate_pin]
    set tie_row [row_at [expr {$bottom + $row_height}]]
    set spare_row [row_at [expr {$bottom + 2 * $row_height}]]
    set tie_off [fix_near $tie $tie_pin $tie_row $target]
    set spare_off [fix_near $spare $spare_pin $spare_row $target]

    # Where a fixed cell kept the tie cell or the spare more than a micron off the gate's pin, move the
    # gate along its row to the nearest site at which all three rows are clear for the column, so that
    # the revision wire stays one straight Metal2 run
    if {max($tie_off, $spare_off) > [ord::microns_to_dbu 1.0]} {
        foreach inst [list $gate $tie $spare] { $inst setPlacementStatus PLACED }
        lassign [$gate getLocation] gate_x gate_y
        set pin_offset [expr {[centre_x $gate_pin] - $gate_x}]
        set tie_offset [expr {[centre_x $tie_pin] - [lindex [$tie getLocation] 0]}]
        set spare_offset [expr {[centre_x $spare_pin] - [lindex [$spare getLocation] 0]}]
        set origin [lindex [$row getOrigin] 0]
        set found 0
        for {set step 0} {$step < 400 && !$found} {incr step} {
            foreach left [list [expr {$gate_x - $step * $site_width}] [expr {$gate_x + $step * $site_width}]] {
                set pin_x [expr {$left + $pin_offset}]
                set tie_left [expr {$origin + (($pin_x - $tie_offset - $origin + $site_width / 2) / $site_width) * $site_width}]
                set spare_left [expr {$origin + (($pin_x - $spare_offset - $origin + $site_width / 2) / $site_width) * $site_width}]
                if {[clear $row $left [expr {$left + [[$gate getMaster] getWidth]}]]
                        && [clear $tie_row $tie_left [expr {$tie_left + [[$tie getMaster] getWidth]}]]
                        && [clear $spare_row $spare_left [expr {$spare_left + [[$spare getMaster] getWidth]}]]} {
                    $gate setLocation $left $gate_y
                    $tie setLocation $tie_left [lindex [$tie_row getOrigin] 1]
                    $spare setLocation $spare_left [lindex [$spare_row getOrigin] 1]
                    set found 1
                    break
                }
            }
        }
        if {!$found} { utl::error FLW 996 "No clear column for revision bit $bit." }
        foreach inst [list $gate $tie $spare] { $inst setPlacementStatus FIRM }
        set target [centre_x $gate_pin]
        set tie_off [expr {abs([centre_x $tie_pin] - $target)}]
        set spare_off [expr {abs([centre_x $spare_pin] - $target)}]
        puts [format "Revision: bit %d's gate moved %.2f um along its row to a clear column" $bit \
            [ord::dbu_to_microns [expr {abs($left - $gate_x)}]]]
    }
    puts [format "Revision: bit %d, %s over %s/%s and %s over it, pins %.2f and %.2f um off the gate's pin" $bit \
        [[$tie getMaster] getName] [$gate getName] [[$gate_pin getMTerm] getName] [[$spare getMaster] getName] \
        [ord::dbu_to_microns $tie_off] [ord::dbu_to_microns $spare_off]]
}
