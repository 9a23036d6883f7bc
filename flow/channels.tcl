# Gap between the bank columns

# Keep cells out of the narrow upright gap between the two columns of histogram banks, over the
# height that facing banks share. Cells there reach their neighbours only by the few horizontal
# tracks that the banks leave, and global routing overflowed in that gap.
set block [ord::get_db_block]
set widest [ord::microns_to_dbu 60.0]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {\.u_bank\.} [$inst getName]]} { lappend macros $inst }
}
set blocked 0
foreach west $macros {
    set a [$west getBBox]
    foreach east $macros {
        set b [$east getBBox]
        set gap [expr {[$b xMin] - [$a xMax]}]
        if {$gap <= 0 || $gap > $widest} continue
        set y0 [expr {max([$a yMin], [$b yMin])}]
        set y1 [expr {min([$a yMax], [$b yMax])}]
        if {$y1 <= $y0} continue
        odb::dbBlockage_create $block [$a xMax] $y0 [$b xMin] $y1
        incr blocked
    }
}
puts "Channels: $blocked gaps between facing banks kept free of cells"
