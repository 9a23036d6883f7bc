# Interface ECO on the routed layout of release 2.0

read_db $::env(START_ODB)
set block [ord::get_db_block]
set out $::env(ECO_DIR)
file mkdir $out

proc microns {value} { return [format %.1f [ord::dbu_to_microns $value]] }

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "ECO: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "ECO: no net $name" }
    return $net
}

proc find_pin {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: no pin $inst_name/$pin" }
    return $iterm
}

# Keep every net whose connections change, and each change for the record
set touched [dict create]
set changes {}

proc touch {net} {
    global touched
    if {$net ne "NULL"} { dict set touched [$net getName] $net }
}

proc move_pin {inst_name pin net why} {
    global changes
    set iterm [find_pin $inst_name $pin]
    set old [$iterm getNet]
    touch $old
    touch $net
    $iterm disconnect
    $iterm connect $net
    set old_name [expr {$old eq "NULL" ? "nothing" : [$old getName]}]
    lappend changes "pin $inst_name/$pin from $old_name to [$net getName]: $why"
}

# A free spare has every input on a tie net and its output open
proc spare_is_free {inst} {
    set output_used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { set output_used 1 }
        } elseif {$net eq "NULL" || ![string match spare_*_low* [$net getName]]} {
            return 0
        }
    }
    return [expr {!$output_used}]
}

# Take the free spare of a kind nearest to the pins that it will drive and read, from the regions of
# the units whose signals the fix joins
proc take_spare {kind pins} {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [split $pin /] inst_name
        set box [[find_inst $inst_name] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set best NULL
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^spare_(registers|acquisition|calibration)_\\d+_$kind\$" [$inst getName]] || ![spare_is_free $inst]} continue
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { error "ECO: no free $kind spare" }
    puts "ECO: took [$best getName] ([[$best getMaster] getName]) at [microns [[$best getBBox] xMin]] [microns [[$best getBBox] yMin]] um, [microns $best_distance] um from its pins"
    $best setDoNotTouch 0
    return $best
}

# Wire a spare: inputs to existing nets, the output to a new net or to a net whose driver it replaces
proc wire_spare {kind inputs output_pin output_net targets why} {
    global changes freed_tie
    set near {}
    dict for {pin net_name} $inputs {
        foreach iterm [[find_net $net_name] getITerms] {
            if {[$iterm isOutputSignal]} { lappend near "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        }
    }
    foreach iterm [$output_net getITerms] {
        if {![$iterm isOutputSignal]} { lappend near "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    foreach target $targets { lappend near "$target/" }
    set spare [take_spare $kind $near]
    set freed_tie [[$spare findITerm [lindex [dict keys $inputs] 0]] getNet]
    dict for {pin net_name} $inputs {
        move_pin [$spare getName] $pin [find_net $net_name] $why
    }
    move_pin [$spare getName] $output_pin $output_net $why
    $spare setDoNotTouch 1
    lappend changes "spare [$spare getName] [[$spare getMaster] getName] at [microns [[$spare getBBox] xMin]] [microns [[$spare getBBox] yMin]] drives [$output_net getName]: $why"
    return $spare
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    touch $net
    return $net
}

# STATUS.frame_active: the STATUS term of read bit 1 takes running | readout, which the correction
# pipeline's table owner already decodes, in place of running
move_pin u_core.u_registers._0727_ A2 [find_net u_core._2953_] "STATUS bit 1 reads frame_active"

# FLAGS read: each flag of an event that arrives from another unit is shown in the cycle of the
# event. The flag's term of the read multiplexer takes flag | event, from a MUX2 that the event
# selects and whose selected input is the event itself.
foreach {bit term pin event} {
    0 u_core.u_registers._0711_ A2 u_core._2940_
    3 u_core.u_registers._0764_ A2 u_core._2941_
    4 u_core.u_registers._0781_ B u_core._2942_
} {
    set flag_net [find_net "u_core.u_registers.flags\[$bit\]"]
    set shown [new_net eco_flags_read_$bit]
    wire_spare mux2 [dict create A0 [$flag_net getName] A1 $event S $event] X $shown \
        [list $term] "FLAGS bit $bit read shows the event of this cycle"
    move_pin $term $pin $shown "FLAGS bit $bit read shows the event of this cycle"
}

# FLAGS.table_refused: the refusal term takes (table write | table read) & locked. The write
# decode's complement and the read decode's complement give the OR as a NAND.
set refused_input [new_net eco_table_access]
wire_spare nand2 [dict create A u_core.u_registers._0500_ B u_core.u_registers._0087_] Y $refused_input \
    u_core.u_registers._1019_ "a refused table read sets FLAGS.table_refused"
move_pin u_core.u_registers._1019_ A $refused_input "a refused table read sets FLAGS.table_refused"

# Revision ID 0x54444302: read bit 1 gains the ID select, in an A21OI that replaces the NAND2 of
# the LINK_ERRORS term beside it, and read bit 0 loses it
set replaced [find_inst u_core.u_registers._0728_]
set term_net [[$replaced findITerm Y] getNet]
touch $term_net
[$replaced findITerm Y] disconnect
lappend changes "pin u_core.u_registers._0728_/Y from [$term_net getName] to nothing: replaced by a spare A21OI"
set id_spare [wire_spare a21oi [dict create A1 u_core.u_registers._0191_ A2 u_core._2579_ B1 u_core.u_registers._0066_] \
    Y $term_net u_core.u_registers._0728_ "ID bit 1 reads 1"]

# Tie the ID term of bit 0 low, on the tie net that the spare left. The replaced gate keeps its
# inputs, so that no wire beside it moves, and drives nothing.
set low_net $freed_tie
move_pin u_core.u_registers._0706_ B1 $low_net "ID bit 0 reads 0"

# Check the tie nets' loads against the library's fanout limit
dict for {name net} $touched {
    if {[string match "spare_*_low*" $name]} {
        set loads [expr {[llength [$net getITerms]] - 1}]
        puts "ECO: tie net $name has $loads loads"
        if {$loads > 8} { error "ECO: tie net $name has $loads loads, over 8" }
    }
}

# Route the touched nets again, incrementally
source $::env(FASTROUTE_TCL)
global_route -start_incremental
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# Hold every other net's wires in place, so that the router moves no neighbour aside
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
    $net setWireType FIXED
    lappend held $net
}
puts "ECO: held the wires of [llength $held] other nets"
detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1
foreach net $held { $net setWireType ROUTED }
check_antennas -report_file $out/eco_antenna.rpt

# List the changes and the nets routed again
set handle [open $out/eco_changes.txt w]
foreach change $changes { puts $handle $change }
foreach name [lsort [dict keys $touched]] { puts $handle "routed $name" }
close $handle
puts "ECO: [llength $changes] changes, [dict size $touched] nets routed again"

write_db $out/5_eco.odb
puts "ECO: wrote $out/5_eco.odb"
