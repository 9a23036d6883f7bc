# Cells beside their pads

# Put the downlink capture flops right under their pads on the north edge, and each uplink output
# cell (its mux and its two flops, and the delay cell behind ul_clk's) beside its pad in the strip
# along the east edge, so that data and clocks reach and leave the pads by short, equal wires. The
# cells are found from the pads' nets and fixed where they are put.
set block [ord::get_db_block]
set core [$block getCoreArea]

proc pad_of {port} {
    upvar block block
    foreach inst [$block getInsts] {
        if {[regexp "^pad_\\d\\d_${port}\\." [$inst getName]]} { return $inst }
    }
    utl::error FLW 961 "The pad of $port is not in the netlist."
}

proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} { return "" }
    return [[$net getFirstOutput] getInst]
}

# Rows that touch a side of the core, nearest first to a point along that side
proc edge_rows {side along} {
    upvar block block core core
    set found {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$side eq "east" && [$box xMax] == [$core xMax]} {
            lappend found [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $along)}] $row]
        }
        if {$side eq "north" && [$box xMin] <= $along && [$box xMax] >= $along} {
            lappend found [list [expr {[$core yMax] - [$box yMax]}] $row]
        }
    }
    return [lmap item [lsort -integer -index 0 $found] { lindex $item 1 }]
}

# Put cells side by side in a row, ending at x or centred on it, on the site grid
proc put_in_row {row cells x align} {
    set site_width [[$row getSite] getWidth]
    set width 0
    foreach cell $cells { incr width [[$cell getMaster] getWidth] }
    set start [expr {$align eq "end" ? $x - $width : $x - $width / 2}]
    set origin [lindex [$row getOrigin] 0]
    set start [expr {$origin + (($start - $origin) / $site_width) * $site_width}]
    set start [expr {max($origin, min($start, [[$row getBBox] xMax] - $width))}]
    foreach cell $cells {
        $cell setOrient [$row getOrient]
        $cell setLocation $start [lindex [$row getOrigin] 1]
        $cell setPlacementStatus FIRM
        incr start [[$cell getMaster] getWidth]
    }
}

# Uplink: mux and delay cell in the row at the pad, the flops in the rows on either side
set ports {ul_clk ul_frame}
for {set lane 0} {$lane < 8} {incr lane} { lappend ports ul_data_$lane }
foreach port $ports {
    set pad [pad_of $port]
    set box [$pad getBBox]
    set cells {}
    set mux [driver_of [$pad findITerm c2p]]
    if {[[$mux getMaster] getName] ne "sg13g2_mux2_2"} {
        lappend cells $mux
        set mux [driver_of [$mux findITerm A]]
    }
    set rows [edge_rows east [expr {([$box yMin] + [$box yMax]) / 2}]]
    put_in_row [lindex $rows 0] [linsert $cells 0 $mux] [$core xMax] end
    put_in_row [lindex $rows 1] [list [driver_of [$mux findITerm A1]]] [$core xMax] end
    put_in_row [lindex $rows 2] [list [driver_of [$mux findITerm A0]]] [$core xMax] end
}

# Downlink: both capture flops of each input in the top rows under its pad
set ports {dl_frame}
for {set bit 0} {$bit < 4} {incr bit} { lappend ports dl_data_$bit }
foreach port $ports {
    set pad [pad_of $port]
    set box [$pad getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    set flops {}
    foreach iterm [[[$pad findITerm p2c] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} { lappend flops [$iterm getInst] }
    }
    if {[llength $flops] != 2} { utl::error FLW 962 "$port reaches [llength $flops] capture flops, not 2." }
    set rows [edge_rows north $center]
    foreach flop $flops row [lrange $rows 0 1] {
        put_in_row $row [list $flop] $center centre
    }
}
puts "Port cells: downlink capture flops and uplink output cells placed at their pads"

# Link clock mux right under the dl_clk pad, where the link clock enters, so that its branches to
# the downlink and the uplink both start at the north edge
set pad [pad_of dl_clk]
set box [$pad getBBox]
set mux [$block findInst u_core.u_link_clock_mux.u_mux]
if {$mux eq "NULL"} { utl::error FLW 963 "The link clock mux is not in the netlist." }
put_in_row [lindex [edge_rows north [expr {([$box xMin] + [$box xMax]) / 2}]] 0] [list $mux] \
    [expr {([$box xMin] + [$box xMax]) / 2}] centre
puts "Port cells: link clock mux placed under the dl_clk pad"
