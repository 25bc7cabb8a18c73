# Routed level without its fillers, the start of a later functional ECO

source flow/lib/common.tcl

# Read the routed level and take its fillers out
read_db $::env(START_DB)
set before [llength [[ord::get_db_block] getInsts]]
remove_fillers
log_step "unfill: [expr {$before - [llength [[ord::get_db_block] getInsts]]}] fillers removed"
save_stage eco
