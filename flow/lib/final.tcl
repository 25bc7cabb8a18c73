# Final stage

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/clock_report.tcl
source flow/$level/setup.tcl
source flow/$level/eco.tcl
load_corners eco

# Time the final wires at both corners, before the fillers count as cells
extract_corners $build/final.spef
report_clock_tree $reports/final.clock.txt
report_corners final
report_eco_provisions $reports/final.eco.txt

# Fill every gap in the rows, in the flavour of its neighbours, and tie the fillers to the supplies
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Check the routes once more, with the fillers in place
set_routing_layers -signal M2-$top_signal_layer -clock $clock_bottom_layer-$top_signal_layer
detailed_route -check_only -output_drc $reports/final.drc.rpt
check_antennas -report_file $reports/final.antenna.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net
}
log_step "final: [route_violations $reports/final.drc.rpt] routing violations"

# Write the database, DEF and netlist, and the functional constraints as the
# tree left them, with scan_mode held again
save_stage final
write_verilog $build/final.v
read_constraints
write_sdc $build/final.sdc
