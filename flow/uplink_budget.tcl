# Uplink window budget

# One corner per session, since a forwarded clock's latency mixes corners in a session that holds
# several
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io_corner [dict get {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C} $corner]
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $platform/lib/sg13g2_io_$io_corner.lib
foreach macro {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_liberty $sram/lib/${macro}_$sram_corner.lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set block [ord::get_db_block]

# Window and uncertainty as the functional constraints give them for ul_clk
set window 1.0
set uncertainty 0.05
set half_period [expr {[get_property [get_clocks link_clk] period] / 2.0}]
set uplink [get_ports {ul_data[*] ul_frame}]
set clock_mux u_core.u_link_tx.u_clock_output.u_mux

# Name the part of the window that the arc ending at a pin belongs to; any cell between the dl_clk
# pad and the link clock mux counts with the mux
proc segment {pin shared ahead_of_mux} {
    set instance [file dirname $pin]
    if {$pin eq "dl_clk" || [string match pad_*_dl_clk.* $pin]} { return "board and dl_clk pad" }
    if {[string match pad_* $pin]} {
        return [expr {[string match */c2p $pin] ? "wire to the pad" : "pad into 10 pF"}]
    }
    if {$instance eq "."} { return "pad to port" }
    if {[regexp {u_link_tx\.(data_output|u_frame_output|u_clock_output)} $pin]} {
        if {[string match *u_mux/S $pin]} { return "own branch" }
        if {[string match *u_mux/X $pin]} { return "DDR select S to X" }
    }
    if {[string match *u_ul_clk_delay/A $pin] || [string match *_drive/A $pin]} { return "wire to the pad" }
    if {[string match *u_ul_clk_delay/X $pin]} { return "delay cell" }
    if {[string match *_drive/X $pin]} { return "pad buffer" }
    if {$ahead_of_mux} { return "link clock mux" }
    return [expr {$pin in $shared ? "shared tree" : "own branch"}]
}
set segments {"board and dl_clk pad" "link clock mux" "shared tree" "own branch" "DDR select S to X"
    "delay cell" "pad buffer" "wire to the pad" "pad into 10 pF" "pad to port"}

# Return pin and arrival along the worst path of a check to a port, or along the forwarded clock
proc data_points {port check edge to_edge} {
    set path [find_timing_paths -path_delay $check -${edge}_from [get_clocks link_clk] -${to_edge}_to $port]
    return [lmap point [get_property $path points] {
        list [get_full_name [get_property $point pin]] [get_property $point arrival]
    }]
}
proc clock_points {check edge} {
    global clock_mux
    set path [find_timing_paths -unconstrained -path_delay $check -${edge}_through [get_pins $clock_mux/X]]
    set points {}
    foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {[string match IO_BOND_* $pin]} break
        lappend points [list $pin [get_property $point arrival]]
    }
    set port [get_ports ul_clk]
    set arrival [get_property $port [expr {$check eq "min" ? "arrival_min_$edge" : "arrival_max_$edge"}]]
    lappend points [list ul_clk $arrival]
    return $points
}

# Sum the arrival steps into segments, from the launching edge
proc sum_segments {points shared edge_time} {
    set sums {}
    set previous $edge_time
    set ahead_of_mux 1
    foreach point $points {
        lassign $point pin arrival
        set name [segment $pin $shared $ahead_of_mux]
        if {[string match *u_link_clock_mux.u_mux/X $pin]} { set ahead_of_mux 0 }
        set sum [expr {[dict exists $sums $name] ? [dict get $sums $name] : 0.0}]
        dict set sums $name [expr {$sum + $arrival - $previous}]
        set previous $arrival
    }
    return $sums
}

# Take the worst port of each side, and the forwarded clock's edge that the host samples it with
set budgets {}
foreach side {setup hold} check {max min} clock_check {min max} {
    set worst ""
    foreach port $uplink {
        set slack [get_property $port slack_$check]
        if {$worst eq "" || $slack < $worst_slack} {
            set worst $port
            set worst_slack $slack
        }
    }
    foreach from {rise fall} {
        foreach to {rise fall} {
            set path [find_timing_paths -path_delay $check -${from}_from [get_clocks link_clk] -${to}_to $worst]
            if {[llength $path] && abs([get_property $path slack] - $worst_slack) < 0.0005} {
                set edge $from
                set to_edge $to
            }
        }
    }
    set data [data_points $worst $check $edge $to_edge]
    set edge_time [expr {$edge eq "fall" ? $half_period : 0.0}]
    set clock [clock_points $clock_check $edge]
    set shared [lmap point [lrange $data 0 end-1] {
        set pin [lindex $point 0]
        expr {$pin in [lmap item $clock { lindex $item 0 }] ? $pin : [continue]}
    }]
    lappend budgets [list $side [get_full_name $worst] $worst_slack $check $clock_check $edge $to_edge $edge_time $shared]
}

# Time the same paths without on-chip variation, so that each segment's derate can be told apart
proc derated {budget} {
    lassign $budget side port slack check clock_check edge to_edge edge_time shared
    list [sum_segments [data_points [get_ports $port] $check $edge $to_edge] $shared $edge_time] \
        [sum_segments [clock_points $clock_check $edge] $shared $edge_time]
}
set timed [lmap budget $budgets { derated $budget }]
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
set nominal [lmap budget $budgets { derated $budget }]

# Print each side: what data and clock spend in each segment, and how the window is spent
foreach budget $budgets sums $timed bare $nominal {
    lassign $budget side port slack check clock_check edge to_edge edge_time shared
    lassign $sums data clock
    lassign $bare data_bare clock_bare
    puts [format "Uplink budget: %s %s, %s %s from the %s link_clk edge against ul_clk, slack %.3f ns" \
        $corner $side $port [expr {$to_edge eq "rise" ? "rising" : "falling"}] \
        [expr {$edge eq "fall" ? "falling" : "rising"}] $slack]
    puts [format "Uplink budget: %s %s %-22s %8s %8s %8s %8s" $corner $side segment data clock \
        "data OCV" "clock OCV"]
    set ocv 0.0
    set data_total 0.0
    set clock_total 0.0
    foreach name $segments {
        set data_delay [expr {[dict exists $data $name] ? [dict get $data $name] : 0.0}]
        set clock_delay [expr {[dict exists $clock $name] ? [dict get $clock $name] : 0.0}]
        set data_nominal [expr {[dict exists $data_bare $name] ? [dict get $data_bare $name] : 0.0}]
        set clock_nominal [expr {[dict exists $clock_bare $name] ? [dict get $clock_bare $name] : 0.0}]
        if {$data_delay == 0.0 && $clock_delay == 0.0} continue
        puts [format "Uplink budget: %s %s %-22s %8.3f %8.3f %8.3f %8.3f" $corner $side $name \
            $data_nominal $clock_nominal [expr {$data_delay - $data_nominal}] [expr {$clock_delay - $clock_nominal}]]
        set ocv [expr {$ocv + abs($data_delay - $data_nominal) + abs($clock_delay - $clock_nominal)}]
        set data_total [expr {$data_total + $data_delay}]
        set clock_total [expr {$clock_total + $clock_delay}]
    }
    set data_nominal [tcl::mathop::+ 0.0 {*}[dict values $data_bare]]
    set clock_nominal [tcl::mathop::+ 0.0 {*}[dict values $clock_bare]]
    set offset [expr {$side eq "setup" ? $data_nominal - $clock_nominal : $clock_nominal - $data_nominal}]
    set sum [expr {$window - $uncertainty - $offset - $ocv}]
    puts [format "Uplink budget: %s %s window %.3f, uncertainty %.3f, %s %.3f, OCV %.3f, slack %.3f ns (timer %.3f)" \
        $corner $side $window $uncertainty [expr {$side eq "setup" ? "data after clock" : "clock after data"}] \
        $offset $ocv $sum $slack]
    if {abs($sum - $slack) > 0.002} {
        puts "Uplink budget: CHECK FAIL the segments do not add up to the timer's slack at $side"
        set failed 1
    }
}

# Report each DDR cell's select against the forwarded clock's, on the edges of both sides
foreach budget $budgets {
    lassign $budget side port slack check clock_check edge
    set data_kind [expr {$check eq "max" ? "arrival_max_$edge" : "arrival_min_$edge"}]
    set clock_kind [expr {$clock_check eq "max" ? "arrival_max_$edge" : "arrival_min_$edge"}]
    set clock_time [get_property [get_pins $clock_mux/S] $clock_kind]
    set line {}
    foreach port [get_ports {ul_data[*] ul_frame}] {
        set name [get_full_name $port]
        regsub {^ul_data\[(\d)\]$} $name {data_output[\1].u_output} cell
        regsub {^ul_frame$} $cell {u_frame_output} cell
        set time [get_property [get_pins "u_core.u_link_tx.$cell.u_mux/S"] $data_kind]
        lappend line [format "%s %+.3f" $name [expr {$time - $clock_time}]]
    }
    puts [format "Uplink budget: %s %s selects after the ul_clk select: %s" $corner $side [join $line ", "]]
}
if {[info exists failed]} { exit 1 }
