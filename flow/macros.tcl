# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set width [ord::dbu_to_microns [$core dx]]
set height [ord::dbu_to_microns [$core dy]]
set site_width 0.48
set row_height 3.78
set macro_halo [lindex $::env(MACRO_PLACE_HALO) 0]

# Place a macro by its offset from the core's south-west corner, snapped down to the site and row grid
proc place_at {name x y orientation} {
    upvar core_x core_x core_y core_y site_width site_width row_height row_height block block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 911 "Macro $name is not in the netlist." }
    set x [expr {$core_x + floor($x / $site_width) * $site_width}]
    set y [expr {$core_y + floor($y / $row_height) * $row_height}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "Macro: %-52s %-3s at (%.2f %.2f)" $name $orientation $x $y]
}

proc size_of {name} {
    upvar block block
    set master [[$block findInst $name] getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# The frozen die's plan keeps the channels of release 2.0. The compact die keeps the SRAMs, which
# don't shrink, in the same places relative to the data flow, and takes its height from the channels:
# the walk table's back and the top bank's back, and the backs of the two bank pairs, sit one halo
# pair apart, since those edges carry no pins, and what is left of the core's height is shared
# equally by the read channel under the tables and the two channels between facing banks. With 30 um
# between backs the read channel fell to 53 um at 70% and global routing overflowed at the walk
# table's west end. The bank columns keep 40 um between them, since at 21 um the channels' wires
# overflowed Metal2 where they cross the gap. They sit 80 um from the east edge, not 50 um as on the
# frozen die, and may reach 45 um into the front-end band, whose lines end at 382 um: at 50 um the
# 800 um windows over the band and the west bank column held 24.7% of Metal2 at 70%, under the kit's
# 25% local minimum, since the band's short routes leave little room for fill and the SRAMs carry more.
set die chip
if {[info exists ::env(DIE)]} { set die $::env(DIE) }
set band 560.0
set front_end 515.0
set capture_strip 30.24
set table_gap 40.0
set uplink_strip 50.0
lassign [size_of u_core.u_correction.u_lead_table.u_macro] table_width table_height
lassign [size_of u_core.u_correction.u_walk_table.u_macro] walk_width walk_height
lassign [size_of u_core.channel\[0\].u_bank.u_sram.u_macro] bank_width bank_height
if {$die eq "compact"} {
    set back_gap [expr {2 * $macro_halo}]
    set pair_gap $back_gap
    set column_gap 40.0
    set uplink_strip 80.0
    set fixed [expr {$capture_strip + $table_height + $walk_height + $back_gap + 4 * $bank_height + $pair_gap}]
    set channel [expr {floor(($height - $fixed) / 3.0 / $row_height) * $row_height}]
    set read_channel $channel
    set bank_channel $channel
    set west_x [expr {$width - $uplink_strip - 2 * $bank_width - $column_gap}]
    if {$channel < 40.0 || $west_x < $front_end} {
        utl::error FLW 912 [format "The compact plan leaves %.1f um channels and %.1f um for the band: the core is too small." $channel $west_x]
    }
} else {
    set read_channel 60.0
    set bank_channel 70.0
    set pair_gap 30.0
    set column_gap 40.0
}
puts [format "Macro plan: %s die, read channel %.2f um, bank channels %.2f um, pair gap %.2f um, column gap %.2f um" \
    $die $read_channel $bank_channel $pair_gap $column_gap]

# Lead and trail tables side by side at the north edge east of the front-end band, pins south, below
# a strip that holds the downlink capture flops under their pads; the walk table below them, pins
# north, across one channel for the read registers
set lead_x $band
set trail_x [expr {$band + $table_width + $table_gap}]
set table_y [expr {$height - $capture_strip - $table_height}]
place_at u_core.u_correction.u_lead_table.u_macro $lead_x $table_y R0
place_at u_core.u_correction.u_trail_table.u_macro $trail_x $table_y R0
# Align the walk table's east edge with the trail table's: centred under the two tables, it left
# only 48 um between its west end and the front-end band, where the routes to the lead table's
# pins pass, and global routing overflowed there
set walk_x [expr {$trail_x + $table_width - $walk_width}]
place_at u_core.u_correction.u_walk_table.u_macro $walk_x [expr {$table_y - $read_channel - $walk_height}] MX

# Histogram banks in two columns of four at the east side, below the walk table and west of the
# uplink strip. Each pair faces across a channel for its read-modify-write logic: the lower bank is
# mirrored so that its pins face north, the upper one keeps its pins south.
set east_x [expr {$width - $uplink_strip - $bank_width}]
set west_x [expr {$east_x - $column_gap - $bank_width}]
set slots {}
foreach pair {1 0} {
    set lower [expr {$pair * (2 * $bank_height + $bank_channel + $pair_gap)}]
    lappend slots [list [expr {$lower + $bank_height + $bank_channel}] R0] [list $lower MX]
}
foreach column [list $west_x $east_x] first {0 4} {
    foreach slot $slots channel [list $first [expr {$first + 1}] [expr {$first + 2}] [expr {$first + 3}]] {
        lassign $slot y orientation
        place_at u_core.channel\[$channel\].u_bank.u_sram.u_macro $column $y $orientation
    }
}
