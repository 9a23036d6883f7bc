# Delay-line sample clocks

# Give the 64 sample flops of each line a branch of their own: a root buffer at the middle of the
# line drives eight leaf buffers, one over each group of eight taps, and each leaf drives its eight
# flops. The leaves stand in the free row between the lead and the trail sample rows of the
# channel, so every leaf sees the same short wire to its flops. The tree builder then takes each
# root as one sink and balances it against the rest of core_clk. The cells are kept from repair,
# which would merge or resize them and undo the balance.
set block [ord::get_db_block]
set db [ord::get_db]
set leaf_master [$db findMaster sg13g2_buf_4]
set root_master [$db findMaster sg13g2_buf_8]
set group_size 8

# Find the sample flops by line and bit; their names carry the register's cell tag
set samples [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(u_core\.channel\[\d\]\.u_(?:lead|trail)_line)\.sample\[(\d+)\]} $name -> prefix bit]} {
        dict set samples $prefix $bit $inst
    }
}

proc line_flops {samples prefix} {
    if {![dict exists $samples $prefix] || [dict size [dict get $samples $prefix]] != 64} {
        utl::error FLW 971 "$prefix lacks sample flops."
    }
    return [lmap bit [lsort -integer [dict keys [dict get $samples $prefix]]] { dict get $samples $prefix $bit }]
}

proc center_of {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Put a new buffer with its input and output nets at a point; legalization moves it into a free site
proc add_buffer {block master name x input} {
    upvar row_y row_y
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block "${name}_clock"]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $row_y
    $inst setPlacementStatus PLACED
    return $inst
}

set branches 0
for {set channel 0} {$channel < 8} {incr channel} {
    foreach line {lead trail} {
        set prefix "u_core.channel\[$channel\].u_${line}_line"
        set flops [line_flops $samples $prefix]
        set clock [[[lindex $flops 0] findITerm CLK] getNet]

        # Find the free row between the two lines' sample rows from the taps' rows
        set lead_y [[[$block findInst "u_core.channel\[$channel\].u_lead_line.tap\[0\].u_delay"] getBBox] yMin]
        set trail_y [[[$block findInst "u_core.channel\[$channel\].u_trail_line.tap\[0\].u_delay"] getBBox] yMin]
        set row_y [expr {($lead_y + $trail_y) / 2}]

        lassign [center_of $flops] line_x
        set name "clock_line_${channel}_${line}"
        set root [add_buffer $block $root_master ${name}_root $line_x $clock]
        set root_net [[$root findITerm X] getNet]
        for {set group 0} {$group < 64 / $group_size} {incr group} {
            set members [lrange $flops [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
            lassign [center_of $members] group_x
            set leaf [add_buffer $block $leaf_master ${name}_leaf_$group $group_x $root_net]
            set leaf_net [[$leaf findITerm X] getNet]
            foreach flop $members {
                set pin [$flop findITerm CLK]
                $pin disconnect
                $pin connect $leaf_net
            }
            $leaf setDoNotTouch 1
            $leaf_net setDoNotTouch 1
        }
        $root setDoNotTouch 1
        $root_net setDoNotTouch 1
        incr branches
    }
}
puts "Line clocks: $branches branches of [expr {64 / $group_size}] leaves, each leaf over $group_size sample flops"
