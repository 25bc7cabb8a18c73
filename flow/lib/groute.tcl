# Global route stage

source flow/lib/common.tcl
source flow/$level/setup.tcl
load_stage place

# Route signals up to the top signal layer of the level
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set_global_routing_layer_adjustment M2-$top_signal_layer 0.25
global_route -allow_congestion -verbose \
    -congestion_report_file $reports/groute.congestion.rpt

# Time the design on the routes' parasitics
estimate_parasitics -global_routing
report_timing_summary groute
save_stage groute
