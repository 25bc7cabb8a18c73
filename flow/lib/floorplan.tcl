# Floorplan stage

source flow/lib/common.tcl
source flow/lib/plan.tcl
source flow/$level/setup.tcl

# Read the netlist
read_views SS
read_verilog $::env(NETLIST)
link_design $level

# Make the outline
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
log_step "die $die_width x $die_height um"

# Place macros, pins and grid
source flow/$level/floorplan.tcl

# Check that each supply is one connected grid with pins
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Swap the flops for scan flops, then check the constraints against the new cells
source flow/scan_replace.tcl
read_constraints
report_design_area
save_stage floorplan
