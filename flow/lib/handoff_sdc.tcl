# Stand-alone constraints of a routed level

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/port_delays.tcl
source flow/$level/setup.tcl
set mode $::env(MODE)
set out  $::env(OUT)

# Read the routed level and its wires at every view corner
set view_corners {SS TT FF}
define_corners {*}$view_corners
foreach corner $view_corners {
    foreach lib [list {*}[timing_libraries $corner] {*}[block_libraries $corner]] {
        read_liberty -corner $corner $lib
    }
}
read_db $build/final.odb
foreach corner $view_corners {
    read_spef -corner $corner $build/final.spef
}

# Read the constraints with the tree built and record their port delays. Each
# budget then counts from the register nearest the mean clock arrival at all
# three corners, and write_sdc names that register.
set ::clock_tree_built 1
record_port_delays
read_sdc $::env(SDC)
write_port_delays $::env(RECORDS)
log_step "$mode: [dict size $port_delays] port delays recorded in $::env(RECORDS)"

# Write the constraints as the timer holds them
write_sdc $out.raw
set text [read [set channel [open $out.raw]]][close $channel]
file delete $out.raw

# Drop the library from the driving cells, because its name carries the corner
set driving [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
set channel [open $out w]
puts $channel "# $level $mode constraints of revision $::env(REVISION), written from the routed level"
puts -nonewline $channel $text
close $channel
log_step "$mode: wrote $out, $driving driving cells made corner-free"
