# Shortened delay line

# Swaps every delay cell of channel 3's lead line for a plain buffer, in a copy of the layout, so that
# the line is far shorter than one period.
read_db $::env(ODB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_1]
set swapped 0
foreach inst [$block getInsts] {
    if {[string match {u_core.channel\[3\].u_lead_line.tap\[*\].u_delay} [string map {\\ {}} [$inst getName]]]} {
        $inst setDoNotTouch 0
        $inst swapMaster $buffer
        incr swapped
    }
}
puts "planted: $swapped delay cells of channel 3's lead line swapped for buffers"
write_db $::env(BAD_ODB)
