# Final database, DEF, netlist and parasitics

set out $::env(FINAL_DIR)
file mkdir $out
read_db $::env(RESULTS_DIR)/5_eco.odb
set block [ord::get_db_block]

# Tie the supply pins of the filler cells and late buffers
global_connect

# Write the layout before extraction, which drops the router's patches
write_db $out/tdc_chip.odb
write_def $out/tdc_chip.def
puts "Final: wrote $out/tdc_chip.odb and $out/tdc_chip.def"

# Write the routed netlist without the cells that carry no signal: fillers, pad fillers and corners
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out/tdc_chip.v
puts "Final: wrote $out/tdc_chip.v without [llength $physical] kinds of physical cells"

# Extract the routed wires with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/tdc_chip.spef
puts "Final: wrote $out/tdc_chip.spef"

# Note the keep-out for the checks of the GDS
set core [$block getCoreArea]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} {
        set handle [open $out/keepout.txt w]
        puts $handle [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]]
        close $handle
    }
}
set die [$block getDieArea]
set handle [open $out/die.txt w]
puts $handle "[ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]"
close $handle
