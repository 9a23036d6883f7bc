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
    set tie_off [fix_near $tie $tie_pin [row_at [expr {$bottom + $row_height}]] $target]
    set spare_off [fix_near $spare $spare_pin [row_at [expr {$bottom + 2 * $row_height}]] $target]
    puts [format "Revision: bit %d, %s over %s/%s and %s over it, pins %.2f and %.2f um off the gate's pin" $bit \
        [[$tie getMaster] getName] [$gate getName] [[$gate_pin getMTerm] getName] [[$spare getMaster] getName] \
        [ord::dbu_to_microns $tie_off] [ord::dbu_to_microns $spare_off]]
}
