# Detailed route stage

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/$level/setup.tcl
load_corners grt

# Route on the global routes' guides and check antennas
set_routing_layers -signal M2-$top_signal_layer -clock $clock_bottom_layer-$top_signal_layer
detailed_route -output_drc $reports/route.drc.rpt -verbose 1
clear_route_markers $reports/route.drc.rpt route
check_antennas -report_file $reports/route.antenna.rpt
log_step "route: [route_violations $reports/route.drc.rpt] violations left"
save_stage route
