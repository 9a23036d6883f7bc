# Cut scan chain

# Leaves open the scan input of the flop in the middle of chain 1, in a copy of the layout, so that
# the shift of that chain alone must fail.
read_db $::env(ODB)
set block [ord::get_db_block]

set flops {}
set report [open $::env(SCAN_CHAINS)]
while {[gets $report line] >= 0} {
    lassign $line chain name
    if {$chain == 1 && $name ne "lockup"} {
        lappend flops [string map {\\ {}} $name]
    }
}
close $report

set name [lindex $flops [expr {[llength $flops] / 2}]]
set flop [$block findInst $name]
if {$flop eq "NULL"} {
    utl::error FLW 951 "The flop $name of chain 1 is not in the layout."
}
[$flop findITerm SCD] disconnect
puts "planted: scan input of $name, flop [expr {[llength $flops] / 2}] of [llength $flops] in chain 1, left open"
write_db $::env(BAD_ODB)
