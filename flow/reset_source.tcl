# Core reset source

# Move the core reset's synchronizer and its test-mode bypass to the centre of the registers that it
# clears, after the first global placement, so that the buffer chains that design repair builds on its
# 6,900 loads start from the middle of the die. Left where the placer put them, at the east of the
# core's centre, the chains to the farthest delay lines took over 5 ns and missed recovery at 7.5 ns.
set block [ord::get_db_block]
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
    if {[$inst findITerm RESET_B] eq "NULL"} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
}
if {!$count} { utl::error FLW 997 "No register with a reset pin." }
set x [expr {round($sum_x / $count)}]
set y [expr {round($sum_y / $count)}]
set moved 0
foreach inst [$block getInsts] {
    if {![string match u_core.u_core_reset.* [$inst getName]]} continue
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
if {$moved < 3} { utl::error FLW 998 "The core reset synchronizer has $moved cells." }
puts [format "Reset source: %d cells moved to (%.1f %.1f), the centre of %d registers with a reset" $moved \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $count]
