# Die and core outline

# Size the core for 52% utilization of what SRAMs, their halos and the keep-out leave free, or, on
# the compact die, for the utilization that the flow's settings give it.
# Flops count at the area of their scan twins, which replace them after the floorplan.
# The cell area is frozen at the figure measured at RTL freeze, so that the outline stays put; a
# netlist more than 3% away from it stops the floorplan, since the outline must then be derived again.
set die chip
if {[info exists ::env(DIE)]} { set die $::env(DIE) }
set utilization 0.52
if {$die eq "compact"} { set utilization $::env(COMPACT_UTILIZATION) }
set frozen_cell_area 706907.0
set macro_halo 10.0
set keepout_side 300.0
set ring_depth [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH)}]
set ring_gap 30.0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
    } elseif {[$master isCore]} {
        set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
        if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
            set width [expr {double([$twin getWidth]) / $dbu}]
        }
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
# Check the netlist against the frozen area
set drift [expr {($cell_area - $frozen_cell_area) / $frozen_cell_area}]
puts [format "Outline: measured cells %.0f um2, frozen %.0f um2 (%+.2f%%)" $cell_area $frozen_cell_area [expr {100 * $drift}]]
if {abs($drift) > 0.03} {
    error "cell area $cell_area um2 is more than 3% from the frozen $frozen_cell_area um2: derive the outline again"
}
set cell_area $frozen_cell_area
set core_area [expr {$cell_area / $utilization + $macro_area + $keepout_side * $keepout_side}]

# Snap the core to whole rows and the die to whole microns
set row_height 3.78
set core_side [expr {ceil(sqrt($core_area) / $row_height) * $row_height}]
set margin [expr {ceil($ring_depth + $ring_gap)}]
set die_side [expr {ceil($core_side) + 2 * $margin}]
set ::env(DIE_AREA) "0 0 $die_side $die_side"
set ::env(CORE_AREA) "$margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]"

puts [format "Outline: cells %.0f um2, macros with halos %.0f um2, keep-out %.0f um2" $cell_area $macro_area [expr {$keepout_side * $keepout_side}]]
puts [format "Outline: %s die, core %.2f um square (%d rows) at %.0f%%, die %.0f um square" $die $core_side \
    [expr {round($core_side / $row_height)}] [expr {100 * $utilization}] $die_side]
