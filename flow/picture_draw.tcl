# Drawing settings of a layout picture
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Colour the cells by the unit that they serve: green delay lines, yellow front ends, FIFOs and
# arbiter, cyan correction, magenta histogram banks, red link, dark green control
set units {
    {^u_core\.channel\[\d\]\.u_(lead|trail)_line\.} 0
    {^u_core\.channel\[\d\]\.u_(frontend|fifo)\.|^u_core\.u_arbiter\.} 1
    {^u_core\.u_correction\.} 2
    {^u_core\.channel\[\d\]\.u_bank\.} 3
    {^u_core\.u_link_(rx|tx)\.} 4
    {^u_core\.u_(acquisition|calibration|registers)\.} 5
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach {pattern group} $units {
        if {[regexp $pattern $name]} {
            gui::highlight_inst [$inst getName] $group
            break
        }
    }
}
gui::fit
save_image -width 1000 $::env(IMAGE)
gui::hide
