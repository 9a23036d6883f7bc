# Metal3 blockages over the revision cells

# Cover each revision bit's tie cell, its spare and the gate that they feed with a Metal3 routing
# blockage, so that the router joins them on Metal1 and Metal2, and a revision step moves no wire
# above Metal2. Routed freely, four of the eight nets took Metal3 to reach their pins; routed again
# alone under a Metal2 ceiling, they left shorts that only Metal3 could cure.
proc revision_boxes {block} {
    set boxes {}
    for {set bit 0} {$bit < 8} {incr bit} {
        set tie [$block findInst u_core.u_registers.u_revision_tie_$bit]
        set spare [$block findInst u_core.u_registers.u_revision_spare_$bit]
        if {$tie eq "NULL" || $spare eq "NULL"} { utl::error FLW 996 "Revision bit $bit lacks its tie cells." }
        set cells [list $tie $spare]
        foreach inst [list $tie $spare] {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} { lappend cells [$load getInst] }
                }
            }
        }
        set first [[lindex $cells 0] getBBox]
        lassign [list [$first xMin] [$first yMin] [$first xMax] [$first yMax]] x0 y0 x1 y1
        foreach inst $cells {
            set box [$inst getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        # Reach past the cells, so that the router cannot climb to Metal3 just beside a pin
        set margin [ord::microns_to_dbu 2.0]
        lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
    return $boxes
}

proc block_revision_metal3 {block} {
    set metal3 [[[ord::get_db] getTech] findLayer Metal3]
    set made 0
    foreach box [revision_boxes $block] {
        odb::dbObstruction_create $block $metal3 {*}$box
        incr made
    }
    puts "Revision: $made Metal3 blockages over the revision cells and their gates"
}

proc unblock_revision_metal3 {block} {
    set boxes [revision_boxes $block]
    set removed 0
    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] eq "NULL" || [[[$obstruction getBBox] getTechLayer] getName] ne "Metal3"} continue
        set box [$obstruction getBBox]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $boxes} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    puts "Revision: $removed Metal3 blockages removed"
}
