# Views of a routed level, one corner a session

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/$level/setup.tcl
set corner $::env(CORNER)
set views  $::env(VIEWS_DIR)
file mkdir $views

# Read the routed level and its extracted wires at this corner alone
foreach lib [list {*}[timing_libraries $corner] {*}[block_libraries $corner]] {
    read_liberty $lib
}
read_db $build/final.odb
set ::clock_tree_built 1
read_constraints
read_spef $build/final.spef

# Write the timing view from the constraints without driving cells
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
log_step "timing view $views/${level}_$corner.lib"

# Block every layer that the level uses over its whole outline
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
    log_step "abstract $views/$level.lef"
}
