# Drawing settings of the ECO's changed areas

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Read the spares used and the nets routed again from the ECO's list of changes
set block [ord::get_db_block]
set spares {}
set nets {}
set handle [open $::env(ECO_CHANGES)]
while {[gets $handle line] >= 0} {
    if {[regexp {^spare (\S+) } $line -> name]} { lappend spares $name }
    if {[regexp {^routed (\S+)$} $line -> name]} { lappend nets [string map {\\ {}} $name] }
}
close $handle
if {![llength $spares]} { error "Picture: no spare in $::env(ECO_CHANGES)" }

# Highlight the spares and the routed nets
foreach name $spares { select -type Inst -name $name -highlight 0 }
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net ne "NULL"} { select -type Net -name [$net getName] -highlight 1 }
}

# Draw the box around the cells of every routed net, then 60 um around each spare
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x0 [expr {min($x0, [ord::dbu_to_microns [$box xMin]])}]
        set y0 [expr {min($y0, [ord::dbu_to_microns [$box yMin]])}]
        set x1 [expr {max($x1, [ord::dbu_to_microns [$box xMax]])}]
        set y1 [expr {max($y1, [ord::dbu_to_microns [$box yMax]])}]
    }
}
save_image -area [list [expr {$x0 - 10}] [expr {$y0 - 10}] [expr {$x1 + 10}] [expr {$y1 + 10}]] -width 900 $::env(IMAGE)
puts "Picture: routed nets within [format %.0f $x0] [format %.0f $y0] [format %.0f $x1] [format %.0f $y1] um"
foreach name $spares {
    set box [[$block findInst $name] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set image [file rootname $::env(IMAGE)]_$name.png
    save_image -area [list [expr {$x - 30}] [expr {$y - 30}] [expr {$x + 30}] [expr {$y + 30}]] -width 640 $image
    puts "Picture: $image"
}
gui::hide
