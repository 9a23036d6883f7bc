# Write a stage as a netlist
read_db $::env(ODB)

# Leave out the bond pads, corners and fillers of the pad ring, which hold no logic
set physical {bondpad_70x70 sg13g2_Corner sg13g2_Filler*}
write_verilog -remove_cells $physical $::env(NETLIST)

# Write a copy without the scan outputs for the comparison with the RTL, which ties them low
if {[info exists ::env(NETLIST_WITHOUT_SCAN)]} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
        }
    }
    write_verilog -remove_cells $physical $::env(NETLIST_WITHOUT_SCAN)
}
