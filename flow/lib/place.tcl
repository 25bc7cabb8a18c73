# Global placement stage

source flow/lib/common.tcl
source flow/$level/setup.tcl
source flow/$level/eco.tcl
load_stage floorplan
source flow/$level/clock.tcl

# Place once to find where the flops sit
global_placement -timing_driven -density $place_density -random_seed 1
log_step "first global placement done"

# Stitch the chains by location, then place again with the scan wires
source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density -random_seed 1

# Buffer the scan enable and other large nets
estimate_parasitics -placement
repair_design

# Report timing and the respin provisions
estimate_parasitics -placement
report_timing_summary place
report_eco_provisions $reports/place.eco.txt
save_stage place
write_verilog $build/place.v
