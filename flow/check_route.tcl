# Routed design checks

set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "CHECK FAIL: $text"
}

read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# Find the keep-out from its placement blockage at the core's north-east corner
set keepout ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} { set keepout $box }
}
if {$keepout eq ""} {
    fail "the keep-out blockage is missing"
} else {
    lassign [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] kx0 ky0 kx1 ky1
}

# Count the router's own markers from its last report
set report $::env(ROUTER_REPORT)
if {![file exists $report]} {
    fail "the router's report $report is missing"
} else {
    set markers 0
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $handle
    puts "Route: $markers markers in the router's report"
    if {$markers} { fail "$markers router markers" }
}

# Antennas by the technology rules
with_output_to_variable antenna_text { check_antennas }
if {[regexp {Found (\d+) net violations} $antenna_text -> nets] && $nets > 0} {
    fail "$nets nets break the antenna rules"
} else {
    puts "Route: no antenna violations"
}

# Read every routed segment from a DEF of the design: signals on Metal1 to Metal5 only, and no
# wire below TopMetal1 inside the keep-out, supplies included
set def [file join $::env(REPORTS_DIR) check_route.def]
write_def $def
set handle [open $def]
set section ""
set low_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set layer_use [dict create]
set inside 0
set high 0
while {[gets $handle line] >= 0} {
    if {[regexp {^(SPECIALNETS|NETS) } $line -> section]} continue
    if {[regexp {^END (SPECIALNETS|NETS)} $line]} { set section ""; continue }
    if {$section eq ""} continue
    if {![regexp {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(?:\d+\s+)?(.*)$} $line -> layer rest]} continue
    dict incr layer_use "$section $layer"
    if {$section eq "NETS" && $layer ni $low_layers} { incr high }
    if {$keepout eq "" || $layer ni $low_layers} continue
    set points [regexp -all -inline {\(\s*(-?\d+|\*)\s+(-?\d+|\*)} $rest]
    set xs {}
    set ys {}
    set last_x 0
    set last_y 0
    foreach {match x y} $points {
        if {$x eq "*"} { set x $last_x }
        if {$y eq "*"} { set y $last_y }
        lappend xs $x
        lappend ys $y
        set last_x $x
        set last_y $y
    }
    if {![llength $xs]} continue
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    if {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1} { incr inside }
}
close $handle
file delete $def
dict for {key count} $layer_use { puts "Route: $count segments of $key" }
if {$high} { fail "$high signal segments above Metal5" } else { puts "Route: signals on Metal1 to Metal5 only" }
if {$inside} { fail "$inside segments below TopMetal1 in the keep-out" } else { puts "Route: nothing below TopMetal1 in the keep-out" }

if {$failures} {
    puts "CHECK FAIL: $failures faults"
    exit 1
}
puts "Route checks passed"
