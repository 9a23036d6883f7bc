# Spare cell fault

# Deletes every spare of the register file, ties included, in a copy of the design, which
# checks/spares.tcl must report as a region without spares.
read_db $::env(ODB)
set block [ord::get_db_block]
set nets {}
set removed 0
foreach inst [$block getInsts] {
    if {![string match spare_registers_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} { lappend nets [$iterm getNet] }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
}

# Remove the tie nets that are left without pins
foreach net [lsort -unique $nets] {
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
puts "planted: $removed spare and tie cells of the register file deleted"
write_db $::env(BAD_ODB)
