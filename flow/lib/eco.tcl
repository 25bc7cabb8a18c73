# Routed timing repair stage

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/clock_report.tcl
source flow/$level/setup.tcl
source flow/$level/eco.tcl
load_corners route
set_routing_layers -signal M2-$top_signal_layer -clock $clock_bottom_layer-$top_signal_layer

# Time the routed wires
extract_corners $build/route.spef
report_corners eco.before

# Repair what the routed wires broke and route the changed nets again. Each
# repair runs only where a check fails, because the strip of the top is so
# full that a few thousand changed cells left the router with over 20,000
# markers. The hold margin is the level's own.
global_route -start_incremental

# Size up the driver of each net that breaks a slew or load limit. On the
# routed top, repair_design answered three such pins with 3,355 buffers
# against crosstalk, so only the drivers change here. The scan enable is
# freed of its case analysis for the check, since its tree switches in
# shift mode.
unset_case_analysis [get_ports scan_en]
with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
set_case_analysis 0 [get_ports scan_en]
set drivers {}
foreach {match name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        lappend drivers [get_full_name [get_property $driver instance]]
    }
}
set sized 0
foreach name [lsort -unique $drivers] {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst ne "NULL" && ![$inst isDoNotTouch] && [size_up $inst]} {
        incr sized
    }
}
log_step "eco: sized up $sized drivers of nets over a slew or load limit"

# Buffer the nets that still break a slew limit, such as a scan enable branch
# that runs from the strip to the spares in the lane band. Every other net is
# held while repair_design runs, so that it adds no buffer elsewhere.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
with_output_to_variable text {report_check_types -max_slew -violators}
set slow_nets {}
foreach {match name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
    if {$pin ne ""} {
        lappend slow_nets [get_full_name [get_nets -of_objects $pin]]
    }
}
set slow_nets [lsort -unique $slow_nets]
if {[llength $slow_nets] > 0} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isDoNotTouch] && [string map {\\ ""} [$net getName]] ni $slow_nets} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    repair_design -slew_margin 30
    foreach net $held {
        $net setDoNotTouch 0
    }
}
set_case_analysis 0 [get_ports scan_en]
log_step "eco: buffered [llength $slow_nets] nets still over a slew limit"
if {[worst_slack -max] < 0} {
    repair_setup -setup_margin 0.0 -max_passes 4
}
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco.drc.rpt -verbose 1

# Clear the last few markers
clear_route_markers $reports/eco.drc.rpt eco
check_antennas -report_file $reports/eco.antenna.rpt
log_step "eco: [route_violations $reports/eco.drc.rpt] violations left"

# Report and save
extract_corners $build/eco.spef
report_clock_tree $reports/eco.clock.txt
report_corners eco
report_eco_provisions $reports/eco.eco.txt
save_stage eco
