# Clock tree figures

# Measure the built trees at one corner, without on-chip variation: insertion from the core_clk pin
# and skew over the core-domain registers, the skew inside each delay line's sample rank, SRAM clock
# pins against their read registers, and the link clock's two branches at the pads. Each figure is
# held to its target, and a miss is reported as a check failure.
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
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
source $platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

set failures 0
proc check {ok text} {
    global failures
    if {$ok} {
        puts "Clock: $text"
    } else {
        incr failures
        puts "CHECK FAIL: $text"
    }
}

proc arrival {pin edge} {
    set value [get_property $pin arrival_max_$edge]
    if {$value eq "" || abs($value) > 1e6} { return "" }
    return $value
}

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list $low $high [expr {$high - $low}]]
}

# Core domain: every flop that core_clk clocks on its rising edge, SRAMs and clock gates apart
set core_pins {}
set core_times {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set time [arrival $pin rise]
    if {$time eq ""} continue
    lappend core_pins $pin
    lappend core_times $time
}
lassign [spread $core_times] low high skew
set mean [expr {[tcl::mathop::+ {*}$core_times] / [llength $core_times]}]
check [expr {$high <= 3.5}] [format "%s core_clk insertion %.3f to %.3f ns (mean %.3f) over %d registers, at most 3.5" \
    $corner $low $high $mean [llength $core_times]]
check [expr {$skew <= 0.6}] [format "%s core_clk skew %.3f ns, at most 0.6" $corner $skew]
set ranked [lsort -real -index 1 [lmap pin $core_pins time $core_times { list [get_full_name $pin] $time }]]
foreach item [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
    puts [format "Clock: %s core_clk register %s at %.3f ns" $corner {*}$item]
}

# Delay lines: skew over each sample rank
set worst_line 0.0
set samples [dict create]
foreach pin $core_pins time $core_times {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[regexp {^(u_core\.channel\[\d\]\.u_(?:lead|trail)_line)\.sample\[\d+\]} $name -> line]} {
        dict lappend samples $line $time
    }
}
dict for {line times} $samples {
    lassign [spread $times] low high skew
    if {$skew > $worst_line} { set worst_line $skew }
    puts [format "Clock: %s %s sample skew %.1f ps at %.3f ns" $corner $line [expr {$skew * 1000}] $low]
}
check [expr {[dict size $samples] == 16 && $worst_line <= 0.05}] \
    [format "%s worst sample skew %.1f ps over %d lines, at most 50" $corner [expr {$worst_line * 1000}] [dict size $samples]]

# SRAMs: each clock pin no later than the registers that take its read data
set block [ord::get_db_block]
set worst_sram 1e9
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set readers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set port [string index [[$iterm getMTerm] getName] 0]
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D"} { dict lappend readers $port [$load getInst] }
        }
    }
    foreach clock_pin {A_CLK B_CLK} {
        set pin [get_pins -quiet [get_full_name [get_cells [$inst getName]]]/$clock_pin]
        if {$pin eq "" || ![dict exists $readers [string index $clock_pin 0]]} continue
        set macro_time [arrival $pin rise]
        set reader_times [lmap flop [dict get $readers [string index $clock_pin 0]] {
            arrival [get_pins [get_full_name [get_cells [$flop getName]]]/CLK] rise
        }]
        set earliest [tcl::mathfunc::min {*}$reader_times]
        set lead [expr {$earliest - $macro_time}]
        if {$lead < $worst_sram} { set worst_sram $lead }
        puts [format "Clock: %s %s/%s at %.3f ns, its read registers from %.3f ns" $corner [$inst getName] $clock_pin $macro_time $earliest]
    }
}
check [expr {$worst_sram >= 0.0}] [format "%s SRAM clocks lead their read registers by %.3f ns or more" $corner $worst_sram]

# Link clock: the downlink capture flops and the uplink output muxes, found from their pads
proc pad_net {block port pin} {
    foreach inst [$block getInsts] {
        if {[regexp "^pad_\\d\\d_${port}\\." [$inst getName]]} { return [[$inst findITerm $pin] getNet] }
    }
}
set capture {}
foreach inst [$block getInsts] {
    if {![regexp {u_link_rx\..*capture\.(rise|fall)_q} [$inst getName]]} continue
    set pin [get_pins "[$inst getName]/CLK"]
    lappend capture [expr {min([arrival $pin rise], [arrival $pin fall])}]
}
lassign [spread $capture] low high
check [expr {[llength $capture] == 10}] [format "%s link_clk at the %d downlink capture flops %.3f to %.3f ns" \
    $corner [llength $capture] $low $high]
set selects {}
foreach port {ul_clk ul_frame ul_data_0 ul_data_1 ul_data_2 ul_data_3 ul_data_4 ul_data_5 ul_data_6 ul_data_7} {
    set driver [[[pad_net $block $port c2p] getFirstOutput] getInst]
    while {[[$driver getMaster] getName] ne "sg13g2_mux2_2"} {
        set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    }
    set time [arrival [get_pins "[$driver getName]/S"] rise]
    if {$port eq "ul_clk"} {
        set clock_time $time
    } else {
        lappend selects $time
    }
}
lassign [spread $selects] low high skew
check [expr {[llength $selects] == 9}] [format "%s link_clk at the %d uplink data muxes %.3f to %.3f ns, skew %.1f ps" \
    $corner [llength $selects] $low $high [expr {$skew * 1000}]]
puts [format "Clock: %s link_clk at the ul_clk mux %.3f ns, %.3f ns ahead of the data muxes" $corner $clock_time [expr {$low - $clock_time}]]

if {$failures} {
    puts "CHECK FAIL: $failures clock targets missed at $corner"
    exit 1
}
puts "Clock checks at $corner passed"
