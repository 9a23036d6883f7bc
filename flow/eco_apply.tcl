# ECO on the routed layout: the change

# Give the cells of the forwarded clock and of the uplink branch the sizes that were chosen on
# extracted parasitics, the drivers of failing paths their larger sizes and the nets over a limit
# their buffers, then legalize them and route their nets again; the rest of the routed layout stays
# as it is.
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
set changed {}
set handle [open $::env(RESULTS_DIR)/5_eco_cells.txt]
while {[gets $handle line] >= 0} {
    lassign $line name master
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] eq $master} continue
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster $master]
    $inst setDoNotTouch $kept
    lappend changed $inst
    puts "ECO: $name now $master"
}
close $handle

# Size up the drivers that the setup step chose
set grown {}
set handle [open $::env(RESULTS_DIR)/5_eco_sizes.txt]
while {[gets $handle line] >= 0} {
    lassign $line name master
    set inst [$block findInst $name]
    set growth [expr {[[$db findMaster $master] getWidth] - [[$inst getMaster] getWidth]}]
    $inst swapMaster [$db findMaster $master]
    lappend changed $inst
    lappend grown $inst $growth
    puts "ECO: $name now $master"
}
close $handle

# Give each net that the limits step listed a buffer beside its driver, which takes all its loads
set index 0
set handle [open $::env(RESULTS_DIR)/5_eco_buffers.txt]
while {[gets $handle line] >= 0} {
    lassign $line name master x y
    set net [$block findNet $name]
    set buffer [odb::dbInst_create $block [$db findMaster $master] eco_limit_buffer_$index]
    set output [odb::dbNet_create $block eco_limit_buffer_${index}_out]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend changed $buffer
    puts "ECO: eco_limit_buffer_$index ($master) on $name"
    incr index
}
close $handle

# Make room for each buffer and each sized-up cell in the filled rows: take out the filler and decap
# cells nearest to it until twice its width or its growth is free, move a buffer to the nearest of
# them, and fill what legalization leaves open again afterwards. Under the SRAMs and in the channels the nearest free sites can lie 100 um
# or more from the driver.
set buffers [lrange $changed end-[expr {$index - 1}] end]
set spaces {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_(fill|decap)_} [[$inst getMaster] getName]]} { lappend spaces $inst }
}
set removed 0
set needs {}
foreach buffer $buffers { lappend needs $buffer [expr {2 * [[$buffer getMaster] getWidth]}] 1 }
foreach {inst growth} $grown { lappend needs $inst [expr {2 * $growth}] 0 }
foreach {buffer need moves} $needs {
    lassign [$buffer getLocation] x y
    set near [lsort -integer -index 0 [lmap inst $spaces {
        lassign [$inst getLocation] space_x space_y
        list [expr {abs($space_x - $x) + abs($space_y - $y)}] $inst
    }]]
    set freed 0
    set target ""
    foreach item $near {
        set inst [lindex $item 1]
        if {$target eq ""} { set target [$inst getLocation] }
        incr freed [[$inst getMaster] getWidth]
        set spaces [lsearch -all -inline -not -exact $spaces $inst]
        odb::dbInst_destroy $inst
        incr removed
        if {$freed >= $need} break
    }
    if {$moves} {
        $buffer setLocation {*}$target
        puts [format "ECO: %s moved %.1f um from its driver" [$buffer getName] \
            [ord::dbu_to_microns [expr {abs([lindex $target 0] - $x) + abs([lindex $target 1] - $y)}]]]
    }
}
if {[llength $needs]} {
    global_connect
    puts "ECO: $removed filler and decap cells taken out for the buffers"
}

if {[llength $changed]} {
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
    detailed_placement
    if {[llength $needs]} { filler_placement $::env(FILL_CELLS) }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
    check_antennas
} else {
    puts "ECO: no change"
    file copy -force $::env(REPORTS_DIR)/5_route_drc.rpt $::env(REPORTS_DIR)/5_eco_drc.rpt
}
write_db $::env(RESULTS_DIR)/5_eco.odb
