# Cells that repair must leave alone

# The delay-line taps set the time of each code, and the delay cell in the ul_clk path centres the
# uplink window; timing repair would take them for buffers and remove or resize them. The revision
# tie cells must keep their names and their one load each, which the tie-fanout repair would replace.
set block [ord::get_db_block]
set protected 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {\.u_(lead|trail)_line\.tap\[\d+\]\.u_(delay|buffer)$} $name] || [string match *.u_ul_clk_delay $name]
        || [regexp {\.u_revision_(tie|spare)_\d$} $name]} {
        $inst setDoNotTouch 1
        incr protected
    }
}
puts "Protected: $protected cells"
