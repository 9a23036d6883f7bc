# Uplink window ECO: the change

# Give the cells of the forwarded clock and of the uplink branch the sizes that were chosen on
# extracted parasitics, then
# legalize them and route their nets again; the rest of the routed layout stays as it is.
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

if {[llength $changed]} {
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
    detailed_placement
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
