# Plant a repair buffer on the core reset tree

read_db $::env(ODB)
set block [ord::get_db_block]
set leaf [$block findInst core_reset_tree_0_0]
set net [[$leaf findITerm X] getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] rebuffer_planted]
set branch [odb::dbNet_create $block rebuffer_planted_out]
$buffer setLocation {*}[$leaf getLocation]
$buffer setPlacementStatus PLACED
$net setDoNotTouch 0
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect $branch
set moved 0
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $buffer || $moved == 4} continue
    $iterm disconnect
    $iterm connect $branch
    incr moved
}
$net setDoNotTouch 1
puts "planted: rebuffer_planted drives $moved loads of [$net getName]"
write_db $::env(BAD_ODB)
