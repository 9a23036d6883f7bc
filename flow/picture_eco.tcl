# Drawing settings of the ECO's changed area

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/Metal5" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Highlight the added gate and the nets it touches, and draw 40 um around the gate
set block [ord::get_db_block]
set gate [$block findInst eco_frame_abort_gate]
select -type Inst -name eco_frame_abort_gate -highlight 0
foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { select -type Net -name [$net getName] -highlight 1 }
}
set box [$gate getBBox]
set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
save_image -area [list [expr {$x - 20}] [expr {$y - 20}] [expr {$x + 20}] [expr {$y + 20}]] -width 640 $::env(IMAGE)
gui::hide
