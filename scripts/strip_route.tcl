# Global route of the top at its full track count

source flow/lib/common.tcl
source flow/$level/setup.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Open the placement that the flow routed
load_stage grt

# Drop the flow's congestion markers, so that the report holds only this route's
set category [[ord::get_db_block] findMarkerCategory "Global route"]
if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
}

# Route it again with every track of each layer. The flow keeps a quarter of
# them for detailed routing, which is a margin of the router and not a limit
# of the strip, so this route alone tells whether the wires fit the strip.
set_routing_layers -signal M2-$top_signal_layer -clock $clock_bottom_layer-$top_signal_layer
set_global_routing_layer_adjustment M2-$top_signal_layer 0.0
global_route -verbose -allow_congestion -congestion_report_file $out_dir/congestion.rpt

# Count this route's markers. The router writes no report when it has none,
# so an empty one then stands for it.
set category [[ord::get_db_block] findMarkerCategory "Global route"]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
if {![file exists $out_dir/congestion.rpt]} {
    if {$markers > 0} {
        error "the route left $markers congestion markers but no report"
    }
    close [open $out_dir/congestion.rpt w]
}

# Mark the run as finished
set done [open $out_dir/routed w]
puts $done "global route of [file normalize $build/grt.odb] finished with $markers congestion markers"
close $done
log_step "strip route: $markers congestion markers, written to $out_dir"
