# Keep-out for the process monitor

# Block placement and Metal1 to Metal5 in the 300 um square at the core's north-east corner;
# only TopMetal1 and TopMetal2 may cross it.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set side [ord::microns_to_dbu 300.0]
set x0 [expr {[$core xMax] - $side}]
set y0 [expr {[$core yMax] - $side}]
set x1 [$core xMax]
set y1 [$core yMax]
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1
}
puts [format "Keep-out: (%.2f %.2f) to (%.2f %.2f) um" [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
