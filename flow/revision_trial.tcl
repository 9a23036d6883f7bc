# Revision trial: step the revision byte by moving one wire

# Move the load of one revision bit from its tie cell to the spare of the other polarity beside it,
# and route the two nets again with every other wire held in place.
read_db $::env(START_ODB)
set block [ord::get_db_block]
set out $::env(TRIAL_DIR)
set bit $::env(REVISION_BIT)
file mkdir $out

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Find the bit's pair and the one pin that the tie cell drives
set tie [$block findInst u_core.u_registers.u_revision_tie_$bit]
set spare [$block findInst u_core.u_registers.u_revision_spare_$bit]
if {$tie eq "NULL" || $spare eq "NULL"} { error "Trial: revision bit $bit lacks its tie cells" }
set from [output_net $tie]
set to [output_net $spare]
if {$from eq "NULL" || $to eq "NULL"} { error "Trial: a tie cell of bit $bit has no net" }
set loads {}
foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
}
if {[llength $loads] != 1} { error "Trial: bit $bit drives [llength $loads] pins, not one" }
set load [lindex $loads 0]
set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"

# Move the pin; the gate is dont_touch against repair, and stays so
set gate [$load getInst]
$gate setDoNotTouch 0
$load disconnect
$load connect $to
$gate setDoNotTouch 1
puts "Trial: $pin from [$tie getName] ([[$tie getMaster] getName]) to [$spare getName] ([[$spare getMaster] getName])"

# Route the two nets again, incrementally, under the Metal3 blockages of the base's route
source [file join [file dirname [file normalize [info script]]] revision_blockages.tcl]
block_revision_metal3 $block
source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach net [list $from $to] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# Hold every other net's wires in place, so that the router moves no neighbour aside
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || $net eq $from || $net eq $to || [$net getWire] eq "NULL"} continue
    $net setWireType FIXED
    lappend held $net
}
puts "Trial: held the wires of [llength $held] other nets"
detailed_route -output_drc $out/trial_drc.rpt -droute_end_iter 64 -verbose 1
foreach net $held { $net setWireType ROUTED }
unblock_revision_metal3 $block

write_db $out/5_eco.odb
puts "Trial: wrote $out/5_eco.odb"
