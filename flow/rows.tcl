# Rows

# Cut the rows around the macros, then out of the keep-out
cut_rows -halo_width_x 10 -halo_width_y 10

set block [ord::get_db_block]
set core [$block getCoreArea]
set keepout ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} { set keepout $box }
}
if {$keepout eq ""} { utl::error FLW 931 "The keep-out blockage is missing." }
# Stop the rows 2 um short of the keep-out, since the cells' wells and implants reach past their
# outlines and would enter it
set margin [ord::microns_to_dbu 2.0]
set keepout_x0 [expr {[$keepout xMin] - $margin}]
set keepout_y0 [expr {[$keepout yMin] - $margin}]
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y0 || [$box xMax] <= $keepout_x0} continue
    set site [$row getSite]
    set sites [expr {($keepout_x0 - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    lassign [$row getOrigin] x y
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $x $y $orientation HORIZONTAL $sites [$site getWidth]
    }
    incr cut
}
puts "Rows: $cut rows cut at the keep-out"
