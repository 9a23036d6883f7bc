# Worst setup paths by group on a stage's database

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set stage $::env(STAGE)
set paths_per_group [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 5}]

# Load the stage at the slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl

# Time the clock trees once they are built, and estimate the wires as the stage has them
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}
if {$stage in {place cts}} {
    estimate_parasitics -placement
} elseif {$stage eq "final"} {
    read_spef $::env(SPEF)
} else {
    if {[info exists ::env(FASTROUTE_TCL)]} { source $::env(FASTROUTE_TCL) }
    read_guides $::env(GUIDES)
    estimate_parasitics -global_routing
}

# Sort each endpoint into the group of its own worst path
proc instance_name {pin} {
    if {[get_property $pin is_port]} { return "" }
    return [get_full_name [get_property $pin instance]]
}

proc is_sram {pin} {
    if {[get_property $pin is_port]} { return 0 }
    return [string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]
}

proc clock_name {path key} {
    set clock [get_property $path $key]
    if {$clock eq ""} { return "" }
    return [get_full_name $clock]
}

proc classify {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_inst [instance_name $start]
    set end_inst [instance_name $end]
    if {[string match scan_lockup_* $start_inst] || [string match scan_lockup_* $end_inst]} { return "lockup latches" }
    if {[regexp {^(ul_data\[\d+\]|ul_frame)$} $end_name]} { return "uplink window (ul_data, ul_frame)" }
    if {[regexp {^(laser_fire|laser_en|frame_done)$} $end_name]} { return "laser_fire, laser_en, frame_done" }
    if {[regexp {^scan_out\[\d+\]$} $end_name]} { return "scan_out" }
    if {[regexp {^(dl_data\[\d+\]|dl_frame)$} $start_name]} { return "downlink inputs (dl_data, dl_frame)" }
    if {[regexp {^scan_in\[\d+\]$} $start_name]} { return "scan_in" }
    if {[regexp {^hit\[\d+\]$} $start_name]} { return "hit bound" }
    if {$start_name eq "shot_sync"} { return "shot_sync bound" }
    if {$start_name eq "rst_n"} { return "rst_n bound" }
    if {[is_sram $start]} { return "SRAM read data" }
    if {[is_sram $end]} { return "SRAM address and write ports" }
    if {[string match */GATE $end_name]} { return "clock gate enables" }
    if {[string match */SCD $end_name]} { return "scan data inputs (SCD)" }
    set start_clock [clock_name $path startpoint_clock]
    set end_clock [clock_name $path endpoint_clock]
    if {$start_clock eq "" || $end_clock eq ""} { return "other" }
    if {$start_clock ne $end_clock} { return "crossing $start_clock to $end_clock" }
    if {[string match */RESET_B $end_name]} { return "$end_clock reset recovery" }
    return "$end_clock register to register"
}

# Gather one path for each endpoint, worst first
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
puts "Groups: $stage, [llength $paths] endpoints at the slow corner"
set order {}
foreach path $paths {
    set group [classify $path]
    if {![info exists count($group)]} {
        set count($group) 0
        set worst($group) [get_property $path slack]
        set examples($group) {}
        lappend order $group
    }
    incr count($group)
    if {[llength $examples($group)] < $paths_per_group} { lappend examples($group) $path }
}

# Print the table, worst group first
foreach group $order {
    puts [format "Groups: %-38s %8.3f ns  %6d endpoints" $group $worst($group) $count($group)]
}

# Print the worst paths of each group with the slowest stages on them
foreach group $order {
    puts ""
    puts "Paths: $group"
    foreach path $examples($group) {
        set points [get_property $path points]
        set steps {}
        set previous ""
        foreach point $points {
            set arrival [get_property $point arrival]
            if {$previous ne ""} { lappend steps [list [expr {$arrival - $previous}] [get_property $point pin]] }
            set previous $arrival
        }
        set stages {}
        foreach item [lrange [lsort -real -decreasing -index 0 $steps] 0 2] {
            set pin [lindex $item 1]
            set cell ""
            if {![get_property $pin is_port]} { set cell " ([get_property [get_property $pin instance] ref_name])" }
            lappend stages [format "%s%s %.3f" [get_full_name $pin] $cell [lindex $item 0]]
        }
        puts [format "  slack %.3f  %s  to  %s  (%d points)" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [llength $points]]
        puts "    slowest: [join $stages {, }]"
    }
}
