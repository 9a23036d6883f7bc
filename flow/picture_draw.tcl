# Drawing settings of a layout picture
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Colour the cells by the unit that they serve
set units {
    {\.u_(lead|trail)_line\.} 0
    {\.u_(frontend|fifo)\.|\.u_arbiter\.} 1
    {\.u_correction\.} 2
    {\.u_bank\.} 3
    {\.u_link_(rx|tx)\.} 4
    {\.u_(acquisition|calibration|registers)\.} 5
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
save_image -resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] / 1600.0}] $::env(IMAGE)
gui::hide
