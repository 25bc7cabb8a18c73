# Synthesis script

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top       [setting SYNTH_TOP]
set netlist   [setting SYNTH_NETLIST]
set reports   [setting SYNTH_REPORTS [file dirname $netlist]]
file mkdir $reports
puts "synthesis: $top -> $netlist"

set_thread_count [setting THREADS 4]

# Read the slow corner, RVT first so that flops and clock buffers are RVT.
# The macro library comes last because the first one sets the time unit.
foreach lib [setting SYNTH_LIBS] {
    read_liberty $lib
}
foreach lef [setting SYNTH_LEFS] {
    read_lef $lef
}

# Bar the high-drive flop that has no scan twin, and the scan flops, which
# the flow swaps in after the floorplan
set_dont_use [setting SYNTH_DONT_USE]

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set rtl_options {}
foreach box [setting SYNTH_BLACKBOXES] {
    lappend rtl_options -blackbox $box
}
foreach parameter [setting SYNTH_PARAMETERS] {
    lappend rtl_options -parameter $parameter
}
read_rtl -top $top {*}$rtl_options {*}[setting SYNTH_SOURCES]

# Keep the units apart for a count by unit, optimized across their borders
if {[setting SYNTH_UNITS 0]} {
    set_keep_hierarchy -all -across
}

read_sdc -read_dir [setting SYNTH_SDC_DIR [file dirname [setting SYNTH_SDC]]] [setting SYNTH_SDC]

# Hold the placed clock gates and spare tie cells
foreach pattern [setting SYNTH_DONT_TOUCH] {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] > 0} {
        set_dont_touch $cells
        puts "synthesis: dont_touch on [llength $cells] cells of $pattern"
    }
}

# Keep the stages beside the netlist as hints for the equivalence check
synthesize -effort [setting SYNTH_EFFORT medium] -stages [setting SYNTH_STAGES [file dirname $netlist]/stages]

# Write the flat netlist and the reports
write_netlist -flat -paths $netlist
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_units.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 10 > $reports/synth_paths.txt
report_results
