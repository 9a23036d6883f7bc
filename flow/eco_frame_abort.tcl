# Frame-abort ECO on the routed layout

# Adds one gate that drops the synchronized shot edge in the cycle of a frame abort, in filler
# sites beside the edge detector, and routes only the nets that it touches. No other cell moves.
read_db $::env(START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(ECO_DIR)
file mkdir $out

proc microns {value} { return [format %.3f [ord::dbu_to_microns $value]] }

# Find the synchronized shot and the abort pulse by their registers
set sync [$block findInst {u_core.u_acquisition.u_shot_sync.q$_DFF_PN0_}]
set abort [$block findInst {u_core.u_registers.frame_abort$_DFF_PN0_}]
if {$sync eq "NULL" || $abort eq "NULL"} { error "ECO: shot synchronizer or abort register not found" }
set shot_net [[$sync findITerm Q] getNet]
set abort_net [[$abort findITerm Q] getNet]
puts "ECO: shot net [$shot_net getName], abort net [$abort_net getName]"

# Take the edge detector's gates, the loads of the shot that are not register pins
set edge_pins {}
foreach iterm [$shot_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
        puts "ECO: keep [$inst getName]/[[$iterm getMTerm] getName] on the shot net"
        continue
    }
    lappend edge_pins $iterm
}
if {[llength $edge_pins] == 0} { error "ECO: the shot net drives no gate" }

# Aim at the middle of the edge detector's gates
set x 0
set y 0
foreach iterm $edge_pins {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts "ECO: move [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to the gated edge"
}
set target_x [expr {$x / [llength $edge_pins]}]
set target_y [expr {$y / [llength $edge_pins]}]

# Collect the fillers of each row, sorted by position
set gate_master [$db findMaster sg13g2_nor2b_1]
set gate_width [$gate_master getWidth]
set rows [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] fx fy
    if {abs($fy - $target_y) > 40000} continue
    dict lappend rows $fy [list $fx [expr {$fx + [[$inst getMaster] getWidth]}] $inst]
}

# Take the wires of the other nets near the edge detector on Metal1 and Metal2, where the gate's
# pins and their vias go
set wires {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {$net eq $shot_net || $net eq $abort_net || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    if {[$box xMax] < $target_x - 40000 || [$box xMin] > $target_x + 40000 ||
        [$box yMax] < $target_y - 40000 || [$box yMin] > $target_y + 40000} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getName] ni {Metal1 Metal2}} continue
        lappend wires [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
}

# Choose the nearest run of abutting fillers wide enough for the gate that no other wire crosses,
# so that routing the gate's nets moves no other net
set runs {}
dict for {row fillers} $rows {
    set fillers [lsort -integer -index 0 $fillers]
    set run {}
    foreach filler $fillers {
        lassign $filler fx_min fx_max inst
        if {[llength $run] && [lindex $run end 1] != $fx_min} { set run {} }
        lappend run $filler
        while {[lindex $run end 1] - [lindex $run 0 0] - [[[lindex $run 0 2] getMaster] getWidth] >= $gate_width} {
            set run [lrange $run 1 end]
        }
        if {[lindex $run end 1] - [lindex $run 0 0] >= $gate_width} {
            set distance [expr {abs([lindex $run 0 0] - $target_x) + abs($row - $target_y)}]
            lappend runs [list $distance $run]
        }
    }
}
set best {}
set crossed 0
foreach candidate [lsort -integer -index 0 $runs] {
    lassign $candidate distance run
    set x_min [lindex $run 0 0]
    set y_min [lindex [[lindex $run 0 2] getLocation] 1]
    set x_max [expr {$x_min + $gate_width}]
    set y_max [expr {$y_min + [$gate_master getHeight]}]
    set free 1
    foreach box $wires {
        lassign $box bx_min by_min bx_max by_max
        if {$bx_min < $x_max && $bx_max > $x_min && $by_min < $y_max && $by_max > $y_min} {
            set free 0
            break
        }
    }
    if {$free} {
        set best $run
        set best_distance $distance
        break
    }
    incr crossed
}
if {$best eq ""} { error "ECO: no free sites near the edge detector" }
puts "ECO: passed over $crossed nearer filler runs that other wires cross on Metal1 or Metal2"

# Take out the fillers of that run and place the gate in their sites
set first [lindex $best 0 2]
set gate_x [lindex $best 0 0]
set gate_y [lindex [$first getLocation] 1]
set orient [$first getOrient]
set run_end [lindex $best end 1]
set removed {}
foreach filler $best {
    set inst [lindex $filler 2]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
}
set gate [odb::dbInst_create $block $gate_master eco_frame_abort_gate]
$gate setOrient $orient
$gate setLocation $gate_x $gate_y
$gate setPlacementStatus FIRM
puts "ECO: placed eco_frame_abort_gate (sg13g2_nor2b_1) at [microns $gate_x] [microns $gate_y] $orient, [microns $best_distance] um from the edge detector"
puts "ECO: removed fillers [join $removed { }]"

# Fill the sites that the gate leaves free
set gap_x [expr {$gate_x + $gate_width}]
set index 0
foreach size {8 4 2 1} {
    set master [$db findMaster sg13g2_fill_$size]
    while {$gap_x + [$master getWidth] <= $run_end} {
        set filler [odb::dbInst_create $block $master eco_frame_abort_filler_$index]
        $filler setOrient $orient
        $filler setLocation $gap_x $gate_y
        $filler setPlacementStatus FIRM
        puts "ECO: added filler eco_frame_abort_filler_$index (sg13g2_fill_$size)"
        incr gap_x [$master getWidth]
        incr index
    }
}
if {$gap_x != $run_end} { error "ECO: [microns [expr {$run_end - $gap_x}]] um left unfilled" }

# Connect the gate: the shot and not the abort drive the edge detector
set edge_net [odb::dbNet_create $block eco_shot_edge]
$edge_net setSigType SIGNAL
[$gate findITerm B_N] connect $shot_net
[$gate findITerm A] connect $abort_net
[$gate findITerm Y] connect $edge_net
foreach iterm $edge_pins {
    $iterm disconnect
    $iterm connect $edge_net
}
global_connect

# Hold the edit to the netlist difference: every register whose fan-in gains the abort register
# in the new synthesis must now be reached from the gated edge through logic alone
set listed {}
set group {}
set handle [open $::env(NETLIST_DIFF)]
while {[gets $handle line] >= 0} {
    if {[regexp {^Netlist difference: \d+ registers gain} $line]} { set group {} }
    if {[regexp {^    gains (\S+)} $line -> source]} { lappend group $source }
    if {[regexp {^  changed (\S+)} $line -> name] && $group eq [list [$abort getName]]} { lappend listed $name }
}
close $handle
set reached {}
set nets [list $edge_net]
set seen [dict create]
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend reached [string map {\\ {}} [$inst getName]]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
}
set reached [lsort -unique $reached]
set missing [lmap name $listed { expr {$name in $reached ? [continue] : $name} }]
puts "ECO: the gated edge reaches [llength $reached] registers; the netlist difference lists [llength $listed] that gain the abort"
foreach name $reached {
    if {$name ni $listed} { puts "ECO: reached, not listed by the difference: $name" }
}
if {[llength $listed] == 0 || [llength $missing]} {
    error "ECO: registers of the netlist difference not reached from the gated edge: $missing"
}

# Route the touched nets again, incrementally
source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach net [list $shot_net $abort_net] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $out/eco_antenna.rpt

# List the changes for the sign-off's frozen table
set handle [open $out/eco_changes.txt w]
puts $handle "added eco_frame_abort_gate sg13g2_nor2b_1"
foreach name $removed { puts $handle "removed $name" }
for {set i 0} {$i < $index} {incr i} { puts $handle "added eco_frame_abort_filler_$i" }
foreach net [list $shot_net $abort_net $edge_net] { puts $handle "routed [$net getName]" }
close $handle

write_db $out/5_eco.odb
puts "ECO: wrote $out/5_eco.odb"
