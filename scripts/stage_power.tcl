# Workload power of a stage database

source flow/lib/common.tcl
source flow/$level/setup.tcl

set stage    $::env(STAGE)
set activity $::env(ACTIVITY)
set out_dir  $::env(OUT_DIR)
file mkdir $out_dir

proc stop {text} {
    puts "stage power: FAIL, $text"
    exit 1
}

foreach input [list $build/$stage.odb $activity] {
    if {![file exists $input]} {
        stop "$input is missing"
    }
}

# Read the typical corner, at which the workload power is judged
foreach lib [corner_libraries TT] {
    read_liberty $lib
}
foreach lib $block_libs {
    set typical [string map {_SS.lib _TT.lib} $lib]
    read_liberty [expr {[file exists $typical] ? $typical : $lib}]
}
read_db $build/$stage.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl

# Time the built clock tree from the clock-tree stage on
set routed_stages {cts grt route eco final}
if {[lsearch $routed_stages $stage] >= 0} {
    set_propagated_clock [all_clocks]
}
if {[lsearch {grt route eco final} $stage] >= 0} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
log_step "stage power: $stage loaded"

# Take the workload's activity at ports, register pins, macro pins and
# partition pins only. Cells that synthesis or layout named with a number
# differ between netlists, so their activity is propagated instead. A
# register is matched without the cell kind that synthesis appends to its
# name, which a clock gate changes. Clock pins take the activity that the
# timer propagates from the clocks through the clock gates.
array set ::workload {}
set source_file [open $activity]
set annotated 0
set skipped 0
while {[gets $source_file line] >= 0} {
    if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        continue
    }
    set name [regsub -all {\$_[A-Za-z0-9_]+} [string map {\\ {}} $name] {}]
    set instance [regsub {\.[^.]*$} $name {}]
    if {$instance ne $name && ![regexp {^(u_|g_)} $instance]} {
        incr skipped
        continue
    }
    if {[regexp {_drive[0-9]+$} $instance] || [regexp {\.(CLK|GCLK)$} $name]} {
        incr skipped
        continue
    }
    set ::workload($name) [list $density $duty]
}
close $source_file

# Set each activity per core clock period of 1 ns, since the workload's is per second
foreach pin [get_pins -hierarchical *] {
    set name [regsub -all {\$_[A-Za-z0-9_]+} [string map {\\ {} / .} [get_full_name $pin]] {}]
    if {[info exists ::workload($name)]} {
        lassign $::workload($name) density duty
        set_power_activity -pins $pin -activity [expr {$density * 1e-9}] -duty $duty
        incr annotated
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists ::workload($name)]} {
        lassign $::workload($name) density duty
        set_power_activity -input_ports $port -activity [expr {$density * 1e-9}] -duty $duty
        incr annotated
    }
}
log_step "stage power: $annotated pins and ports annotated, $skipped entries of numbered cells left out"

# Write the power of every instance, as the sign-off's table has it
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
set macro_total 0.0
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set power [sta::instance_power $inst [sta::cmd_scene]]
    set total [expr {$total + [lindex $power 3]}]
    if {$cell in {fakeregfile_64x64 rxa_quad}} {
        set macro_total [expr {$macro_total + [lindex $power 3]}]
    }
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$power] \t]
}
close $table

report_power > $out_dir/power.txt
write_verilog $out_dir/netlist.v
log_step [format "stage power: %s %.3f mW in the cells, %.3f mW of it in macros and blocks" $stage \
    [expr {$total * 1000.0}] [expr {$macro_total * 1000.0}]]
