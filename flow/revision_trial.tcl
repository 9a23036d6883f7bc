# Revision trial: step the revision byte by moving one wire

# Move the load of one revision bit from its tie cell to the spare of the other polarity beside it,
# and route the two nets again with every other wire held in place, or with the few that block them
# freed to move on Metal1 and Metal2.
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

# Nets that the router's report names beside the two revision nets
proc marker_nets {report keep} {
    set names {}
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni $keep && $name ni $names} { lappend names $name }
        }
    }
    close $handle
    return $names
}

proc marker_count {report} {
    set count 0
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} { incr count }
    }
    close $handle
    return $count
}

# Hold every other net's wires in place, so that the router moves no neighbour aside
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || $net eq $from || $net eq $to || [$net getWire] eq "NULL"} continue
    $net setWireType FIXED
    lappend held $net
}
puts "Trial: held the wires of [llength $held] other nets"
detailed_route -output_drc $out/trial_drc.rpt -droute_end_iter 64 -verbose 1

# Free the neighbours that the router names against the new wire, and route again. The Metal3
# blockage stays over the revision cells, and the GDS layer check refuses any change above Metal2.
set revision_names [list [$from getName] [$to getName]]
for {set round 1} {$round <= 3 && [marker_count $out/trial_drc.rpt] > 0} {incr round} {
    set names [marker_nets $out/trial_drc.rpt $revision_names]
    if {$names eq ""} break
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "Trial: the router names net $name, which the block lacks" }
        $net setWireType ROUTED
    }
    puts "Trial: round $round frees [llength $names] nets beside the revision nets: [join $names {, }]"
    detailed_route -output_drc $out/trial_drc.rpt -droute_end_iter 64 -verbose 1
}
puts "Trial: [marker_count $out/trial_drc.rpt] router markers left"
foreach net $held { $net setWireType ROUTED }
unblock_revision_metal3 $block

write_db $out/5_eco.odb
puts "Trial: wrote $out/5_eco.odb"
