# Abstract and timing view of a placed partition

source flow/lib/common.tcl
source flow/$level/setup.tcl
set corner $::env(CORNER)
load_stage place $corner
estimate_parasitics -placement

# Block every layer that the partition uses over its whole outline
write_abstract_lef -bloat_occupied_layers $build/$level.lef
log_step "abstract $build/$level.lef"

# The view is written from constraints without driving cells, one corner a session
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
log_step "timing view $build/${level}_$corner.lib"
