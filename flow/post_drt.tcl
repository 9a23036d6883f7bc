# After detailed routing
set flow_dir [file dirname [info script]]
source $flow_dir/revision_blockages.tcl
unblock_revision_metal3 [ord::get_db_block]
