# Drawing settings of a layout picture
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Labels" visible true

# Colour the cells by the unit that they serve. The viewer has eight highlight colours, so the
# registers and the acquisition control stay grey and are named on the picture instead.
set units {
    {^u_core\.channel\[\d\]\.u_(lead|trail)_line\.} 0 #00ff00 {delay lines}
    {^u_core\.channel\[\d\]\.u_frontend\.} 1 #ffff00 {front ends}
    {^u_core\.channel\[\d\]\.u_fifo\.} 6 #b040b0 FIFOs
    {^u_core\.u_arbiter\.} 7 #5050ff arbiter
    {^u_core\.u_correction\.} 2 #00ffff correction
    {^u_core\.channel\[\d\]\.u_bank\.} 3 #ff00ff {histogram banks}
    {^u_core\.u_calibration\.} 5 #20a020 calibration
    {^u_core\.u_link_(rx|tx)\.} 4 #ff0000 link
}
set block [ord::get_db_block]
set named [dict create registers {} acquisition {}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_core\.u_(registers|acquisition)\.} $name -> unit]} {
        dict lappend named $unit $inst
        continue
    }
    foreach {pattern group color label} $units {
        if {[regexp $pattern $name]} {
            gui::highlight_inst [$inst getName] $group
            break
        }
    }
}

# Name the grey units at the middle of their cells
dict for {unit insts} $named {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $insts]
    add_label -position [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]] \
        -anchor center -color white -size 14 $unit
}

# Write the legend in the margin below the pad ring
set die [$block getDieArea]
set step [expr {[$die dx] / 4}]
set column 0
foreach {pattern group color label} $units {
    set x [expr {[$die xMin] + [ord::microns_to_dbu 60] + ($column % 4) * $step}]
    set y [expr {[$die yMin] + [ord::microns_to_dbu [expr {$column < 4 ? 115 : 55}]]}]
    add_label -position [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -anchor "left center" \
        -color $color -size 14 $label
    incr column
}

gui::fit
save_image -width 1000 $::env(IMAGE)
gui::hide
