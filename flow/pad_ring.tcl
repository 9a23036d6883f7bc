# Pad ring in bond order

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set io_offset [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE)}]
set io_length $::env(IO_LENGTH)
set pad_width $::env(IO_WIDTH)

# Connect the pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Make the pad rows
make_fake_io_site -name IOLibSite -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Find the pads by bond pin, from their instance names
set pads [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad]} continue
    if {![regexp {^pad_(\d\d)_} [$inst getName] -> pin]} continue
    set pin [scan $pin %d]
    if {[dict exists $pads $pin]} {
        utl::error FLW 901 "Bond pin $pin has two pads: [[dict get $pads $pin] getName] and [$inst getName]."
    }
    dict set pads $pin $inst
}
for {set pin 1} {$pin <= 64} {incr pin} {
    if {![dict exists $pads $pin]} { utl::error FLW 902 "Bond pin $pin has no pad." }
}

# Find the keep-out at the north-east corner of the core
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set keepout_x0 [expr {$core_x1 - 300.0}]
set keepout_y0 [expr {$core_y1 - 300.0}]

set die_side [expr {double([[$block getDieArea] xMax]) / $dbu}]
set row_start [expr {$io_offset + $io_length}]
set row_length [expr {$die_side - 2 * $row_start}]
set even_pitch [expr {$row_length / 16.0}]

proc is_supply {inst} {
    return [regexp {IOPad(IO)?V(dd|ss)$} [[$inst getMaster] getName]]
}

# Place one side; index 0 is the pad at the far end from the north-east corner.
# On the north and east sides the pitch is cut where needed so that no signal pad faces the keep-out,
# and the spare length goes at the north-east end.
proc place_side {row pins limit} {
    upvar pads pads row_start row_start even_pitch even_pitch pad_width pad_width
    set pitch $even_pitch
    if {$limit ne ""} {
        set last 0
        foreach pin $pins index [lsearch -all $pins *] {
            if {![is_supply [dict get $pads $pin]]} { set last $index }
        }
        set fit [expr {($limit - 10.0 - $pad_width / 2.0 - $row_start) / ($last + 0.5)}]
        if {$fit < $pitch} { set pitch $fit }
        if {$pitch < $pad_width} { utl::error FLW 903 "The pads of $row do not fit beside the keep-out." }
    }
    set index 0
    foreach pin $pins {
        set center [expr {$row_start + ($index + 0.5) * $pitch}]
        place_pad -row $row -location [expr {$center - $pad_width / 2.0}] [[dict get $pads $pin] getName]
        incr index
    }
    puts [format "Pad ring: %s pitch %.1f um" $row $pitch]
}

# Place the sides: west runs north to south, south west to east, east south to north, north east to west
set west {}
for {set pin 16} {$pin >= 1} {incr pin -1} { lappend west $pin }
set south {}
for {set pin 17} {$pin <= 32} {incr pin} { lappend south $pin }
set east {}
for {set pin 33} {$pin <= 48} {incr pin} { lappend east $pin }
set north {}
for {set pin 64} {$pin >= 49} {incr pin -1} { lappend north $pin }
place_side IO_WEST $west ""
place_side IO_SOUTH $south ""
place_side IO_EAST $east $keepout_y0
place_side IO_NORTH $north $keepout_x0

# Close the ring
place_corners sg13g2_Corner
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$fillers
}
connect_by_abutment

# Add the bond pads and put the ports on them
set pad_names [lmap pin [lsort -integer [dict keys $pads]] { [dict get $pads $pin] getName }]
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]] $pad_names
remove_io_rows

# Draw each signal port's pin on its bond pad's Metal5, the top signal layer, in place of the
# TopMetal2 that the bond pad placement gives it; only supplies may stand above Metal5
set tech [[ord::get_db] getTech]
set metal5 [$tech findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {![llength [lsearch -all -index 0 $boxes TopMetal2]]} continue
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set pin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            if {$layer eq "TopMetal2"} { set layer Metal5 }
            odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
        }
        $pin setPlacementStatus $status
        incr moved
    }
}
puts "Pad ring: $moved port pins drawn on Metal5"
