# Drawing settings of the clock tree picture
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Labels" visible true
set block [ord::get_db_block]

proc pad_net {block port} {
    foreach inst [$block getInsts] {
        if {[regexp "^pad_\\d\\d_${port}\\." [$inst getName]]} { return [[$inst findITerm p2c] getNet] }
    }
    utl::error FLW 987 "The pad of $port is not in the layout."
}

# Collect the nets of a tree from its pad: buffers and inverters pass the clock on at A and clock
# gates at CLK. Only the link tree passes the link clock mux, which test_mode holds on dl_clk.
proc tree_nets {root through_mux} {
    set nets {}
    set queue [list $root]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set passes [expr {
                ([regexp {^sg13g2_(buf|inv|dlygate)} $master] && $pin eq "A") ||
                ($master eq "sg13g2_slgcp_1" && $pin eq "CLK") ||
                ($through_mux && [string match *u_link_clock_mux.u_mux [$inst getName]] && $pin eq "A0")}]
            if {!$passes} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend queue [$output getNet] }
            }
        }
    }
    return $nets
}

# Report whether a net drives another cell of its tree
proc drives_tree {net names} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [dict exists $names [[$output getNet] getName]]} { return 1 }
        }
    }
    return 0
}

# List the SRAMs whose clock pins a net reaches
proc sram_sinks {net} {
    set srams {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
            lappend srams [[$iterm getInst] getName]
        }
    }
    return [lsort -unique $srams]
}

# Colour the nets by branch kind
set kinds {
    trunk {2 #00ffff {core_clk tree}}
    leaf {7 #6060ff {core_clk leaf nets}}
    line {0 #00ff00 {delay-line branches}}
    sram {3 #ff00ff {SRAM branches}}
    link {1 #ffff00 {link_clk tree}}
}
set counts [dict create]
set srams {}
set lines {}
set core_nets [tree_nets [pad_net $block core_clk] 0]
set names [dict create]
foreach net $core_nets { dict set names [$net getName] 1 }
foreach net $core_nets {
    set name [$net getName]
    if {[regexp {^(clock_line_\d_(lead|trail))_} $name -> line]} {
        set kind line
        lappend lines $line
    } elseif {[llength [sram_sinks $net]]} {
        set kind sram
        lappend srams {*}[sram_sinks $net]
    } elseif {[drives_tree $net $names]} {
        set kind trunk
    } else {
        set kind leaf
    }
    gui::highlight_net $name [lindex [dict get $kinds $kind] 0]
    dict incr counts $kind
}
foreach net [tree_nets [pad_net $block dl_clk] 1] {
    if {[dict exists $names [$net getName]]} continue
    gui::highlight_net [$net getName] [lindex [dict get $kinds link] 0]
    dict incr counts link
}
dict for {kind count} $counts { puts "Clock picture: $count $kind nets" }
puts "Clock picture: [llength [lsort -unique $lines]] delay-line branches, [llength [lsort -unique $srams]] SRAMs on core_clk"

# Write the legend in the margin below the pad ring
set die [$block getDieArea]
set step [expr {[$die dx] / 3}]
set column 0
dict for {kind style} $kinds {
    lassign $style group color label
    set x [expr {[$die xMin] + [ord::microns_to_dbu 60] + ($column % 3) * $step}]
    set y [expr {[$die yMin] + [ord::microns_to_dbu [expr {$column < 3 ? 115 : 55}]]}]
    add_label -position [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -anchor "left center" \
        -color $color -size 14 $label
    incr column
}

gui::fit
save_image -width 1000 $::env(IMAGE)
gui::hide
