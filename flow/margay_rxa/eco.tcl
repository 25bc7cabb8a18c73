# Top metal-only provisions

# Check that the spare status bit of the second change of the respin still
# reads its tie cell, which synthesis and placement must leave in place.
proc report_eco_provisions {file} {
    set out [open $file w]
    set ties [get_cells -quiet *u_events_spare_tie]
    if {[llength $ties] != 1} {
        close $out
        error "expected one spare status tie cell, found [llength $ties]"
    }
    set tie [lindex $ties 0]
    set net [get_nets -of_objects [get_pins -of_objects $tie -filter "direction == output"]]
    puts $out "spare status tie [get_full_name $tie] ([get_property $tie ref_name]) drives [get_full_name $net]"
    close $out
    log_step "spare status tie [get_full_name $tie] kept"
}
