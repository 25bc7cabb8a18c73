# Global route stage

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/clock_report.tcl
source flow/$level/setup.tcl
source flow/$level/eco.tcl
load_corners cts
source flow/$level/clock.tcl

# Route signals up to the top signal layer of the level, and the clock trees'
# upper nets from the level's lowest clock layer.
# A quarter of each layer's tracks is kept for detailed routing.
set_routing_layers -signal M2-$top_signal_layer -clock $clock_bottom_layer-$top_signal_layer
set_global_routing_layer_adjustment M2-$top_signal_layer 0.25
global_route -verbose -congestion_report_file $reports/grt.congestion.rpt

# Repair timing on the routes' parasitics, then route again. Slew and load
# were repaired after the tree. On the top, repair_design here took the
# detours of the crowded strip for long wires and added 38,000 buffers.
# Setup repair stops after four rounds, and the routes are made anew rather
# than updated with each change, because an incremental repair of the top
# ran for over eight minutes.
estimate_parasitics -global_routing
report_corners grt.before

repair_setup -setup_margin 5.0 -max_passes 4
repair_timing -hold -hold_margin 10.0
detailed_placement
check_placement
global_route -verbose -congestion_report_file $reports/grt.congestion.rpt

# Balance the clock trees again on the last routes' wires, where the level's
# settings ask for it, and route once more with the delay buffers in place.
# At the tree stage the long branches are estimated without their detours,
# and the repairs above move the strip's registers.
estimate_parasitics -global_routing
if {[info exists balance_after_route] && $balance_after_route && [info procs balance_clock_trees] ne ""} {
    report_clock_tree $reports/grt.before.clock.txt
    balance_clock_trees -global_routing clock_delay_routed
    detailed_placement
    check_placement
    global_route -verbose -congestion_report_file $reports/grt.congestion.rpt
}

# Report and save
estimate_parasitics -global_routing
report_clock_tree $reports/grt.clock.txt
report_corners grt
report_eco_provisions $reports/grt.eco.txt
save_stage grt
