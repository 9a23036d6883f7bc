# Hand-off netlists
read_db $::env(ODB)

# Collect the physical cells: kinds with no signal pin (fill, pad filler, corner, supply pad),
# and the antenna, tap, end cap and bond pad kinds, whose pins carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        set type [$master getType]
        if {!$signals || [string match COVER* $type] || [string match ENDCAP* $type]
            || $type in {CORE_ANTENNACELL CORE_WELLTAP CORE_SPACER PAD_SPACER}} {
            lappend physical [$master getName]
        }
    }
}

# Count the instances of each kind left out
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $physical} { incr left_out }
}

# Write every instance with its supply pins, then the logic alone
write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST)
puts "Handoff: wrote $::env(PHYSICAL_NETLIST) with every instance"
write_verilog -remove_cells $physical $::env(NETLIST)
puts "Handoff: wrote $::env(NETLIST) without $left_out physical cells of [llength $physical] kinds"
