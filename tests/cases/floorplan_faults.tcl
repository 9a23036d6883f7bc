# Floorplan faults

# Plants one fault of each kind that checks/floorplan.tcl must find, in a copy of the placed design.
read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# Turn one macro
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        puts "planted: [$inst getName] turned R90"
        break
    }
}

# Move one standard cell into the keep-out
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && ![$inst isFixed]} {
        $inst setLocation [expr {[$core xMax] - 100000}] [expr {[$core yMax] - 100000}]
        puts "planted: [$inst getName] moved into the keep-out"
        break
    }
}

# Swap two hit pads
set first [$block findInst pad_02_hit_0.u_pad]
set second [$block findInst pad_03_hit_1.u_pad]
set location [$first getLocation]
$first setPlacementStatus PLACED
$second setPlacementStatus PLACED
$first setLocation {*}[$second getLocation]
$second setLocation {*}$location
puts "planted: pads 02 and 03 swapped"

# Cut scan chain 1 after its first flop
set pad [$block findInst pad_18_scan_in_1.u_pad]
foreach iterm [[[$pad findITerm p2c] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        $iterm disconnect
        puts "planted: chain 1 cut at [[$iterm getInst] getName]"
        break
    }
}

write_db $::env(BAD_ODB)
