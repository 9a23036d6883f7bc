# Placement checks and timing

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "CHECK FAIL: $text"
}

# Load the placed design at the slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set core [$block getCoreArea]

# Read one mode's constraints; every name in them must match an object
set mode $::env(MODE)
puts "Checking the constraints of mode $mode"
with_output_to_variable sdc_text { read_sdc constraints/$mode.sdc }
puts -nonewline $sdc_text
foreach line [split $sdc_text \n] {
    if {[regexp {not found|no valid objects} $line]} { fail "constraint matches nothing: $line" }
}

# Find every endpoint and port that the constraints leave open; only a forwarded clock's own port may be
source $platform/setRC.tcl
estimate_parasitics -placement
set clock_ports {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
}
with_output_to_variable setup_text { check_setup -verbose }
puts -nonewline $setup_text
set kind ""
foreach line [split $setup_text \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} continue
    if {$kind ne "" && [regexp {^\s+(\S+)$} $line -> item] && $item ni $clock_ports} {
        fail "$kind: $item"
    }
}

# Check the layout and report the timing in the functional mode alone
if {$mode ne "func"} {
    if {$failures} {
        puts "CHECK FAIL: $failures faults"
        exit 1
    }
    puts "Constraint checks of mode $mode passed"
    exit 0
}

# Macros: fixed, R0 or MX, inside the core, on the site and row grid, apart from each other and the keep-out
puts "Checking the macros"
set keepout ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} { set keepout [$box getBox] }
}
if {$keepout eq ""} {
    fail "the keep-out blockage is missing"
    set keepout [[[lindex [$block getRows] 0] getBBox] getBox]
}
set site [[lindex [$block getRows] 0] getSite]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [[$inst getBBox] getBox]
    if {![$inst isFixed]} { fail "macro $name is not fixed" }
    if {[$inst getOrient] ni {R0 MX}} { fail "macro $name is turned [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
        fail "macro $name is off the site grid"
    }
    if {[$box overlaps $keepout]} { fail "macro $name enters the keep-out" }
    foreach other $macros {
        if {[$box overlaps [[$other getBBox] getBox]]} { fail "macros $name and [$other getName] overlap" }
    }
    lappend macros $inst
    puts [format "  %-50s %-3s (%.2f %.2f)" $name [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
if {[llength $macros] != 11} { fail "[llength $macros] macros, not 11" }

# Pads: no signal pad faces the keep-out from the north or east side
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_IOPad(In|Out)} [[$inst getMaster] getName]]} continue
    set box [[$inst getBBox] getBox]
    if {([$box yMin] > [$core yMax] && [$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax])
            || ([$box xMin] > [$core xMax] && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax])} {
        fail "signal pad [$inst getName] faces the keep-out"
    }
}

# Standard cells: legal, and none in the keep-out
puts "Checking the placement"
if {[catch {check_placement -verbose} message]} { fail "illegal placement: $message" }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && [[[$inst getBBox] getBox] overlaps $keepout]} { fail "[$inst getName] lies in the keep-out" }
}
foreach row [$block getRows] {
    if {[[$row getBBox] overlaps $keepout]} { fail "row [$row getName] enters the keep-out" }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set found 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [[$box getBox] contains $keepout]} { set found 1 }
    }
    if {!$found} { fail "the keep-out has no routing blockage on $layer" }
}

# Supplies: every supply pin on a supply net, and each supply net in one piece
puts "Checking the supplies"
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { fail "$net grid: $message" }
}

# Report the placed timing in the functional mode at the slow corner. The uplink window compares the
# data with ul_clk, which stays ideal until the clock tree is built while its data paths already carry
# the pads and the link clock net, so the ul_clk group is shown apart and left out of the figures.
set report $::env(REPORTS_DIR)/place_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
with_output_to_variable ends { report_checks -path_delay max -group_path_count 1 -format end -digits 3 }
set group ""
set worst 1e30
foreach line [split $ends \n] {
    if {[regexp {group (.+)$} $line -> group]} continue
    if {$group ne "" && [regexp {(-?\d+\.\d+) \((?:MET|VIOLATED)\)$} $line -> slack]} {
        puts [format "Placed timing: group %-14s worst slack %8.3f ns" $group $slack]
        if {$group ne "ul_clk"} { set worst [expr {min($worst, $slack)}] }
        set group ""
    }
}
set uplink_tns 0.0
foreach port [all_outputs] {
    if {[regexp {^ul_(data|frame)} [get_full_name $port]]} {
        set uplink_tns [expr {$uplink_tns + min(0.0, [get_property $port slack_max])}]
    }
}
set tns [expr {min(0.0, [total_negative_slack -max] - $uplink_tns)}]
puts [format "Placed timing: WNS %.3f ns, TNS %.3f ns without the uplink ports; hold %.3f ns" \
    [expr {min(0.0, $worst)}] [expr {$tns > -0.0005 ? 0.0 : $tns}] [worst_slack -min]]
report_design_area

if {$failures} {
    puts "CHECK FAIL: $failures faults"
    exit 1
}
puts "Placement checks passed"
