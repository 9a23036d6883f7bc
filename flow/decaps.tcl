# Decoupling cells

# Fill the empty sites with the kit's decap cells ahead of detailed routing, widest first, so that
# the router sees their Metal1; filler cells take the gaps narrower than a decap. Placed after
# routing, decaps broke the kit's Metal1 spacing rule.
set block [ord::get_db_block]
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Count them by kind
set counts [dict create]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_decap_* [$master getName]]} continue
    dict incr counts [$master getName]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
dict for {name count} $counts { puts "Decaps: $count of $name" }
puts [format "Decaps: %d cells, %.0f um2" [expr {[tcl::mathop::+ 0 {*}[dict values $counts]]}] $area]
