# Quad to crossbar paths of the top

source flow/lib/common.tcl
source flow/$level/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
load_stage $stage
estimate_parasitics -placement

# Report the worst setup path from each quad's gathered word to the crossbar register
foreach quad {0 1 2 3} {
    set pins [get_pins -quiet u_quad$quad/q2t_data*]
    set registers [get_cells -quiet u_flit_path.u_xbar.link_data*]
    if {[llength $pins] == 0 || [llength $registers] == 0} {
        error "no q2t_data pins of u_quad$quad or no crossbar registers in $stage"
    }
    set path [find_timing_paths -from $pins -to $registers -path_delay max -group_path_count 1]
    puts [format "xbar paths: quad %d worst %.1f ps at %s, to %s" $quad [get_property $path slack] $stage \
        [get_full_name [get_property $path endpoint]]]
}
