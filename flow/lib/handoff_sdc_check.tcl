# Read-back of hand-off constraints

source flow/lib/corners.tcl
source flow/lib/port_delays.tcl
set platform   $::env(PLATFORM_DIR)
set block_libs [list $::env(QUAD_VIEWS)/rxa_quad_SS.lib]
set sdc        $::env(SDC)
set failures   {}

# Look for helpers and paths of the build machine in the text
set line_number 0
set in [open $sdc]
while {[gets $in line] >= 0} {
    incr line_number
    set comment [regexp {^\s*#} $line]
    if {[regexp {(^|[\s\{\"])(/|\.\./|~/)} $line] ||
        (!$comment && [regexp {^\s*source\M|mean_clock_arrival|at_mean_arrival|clock_arrival::} $line])} {
        lappend failures "line $line_number needs the build machine: [string range $line 0 119]"
    }
}
close $in
puts "handoff: scanned $line_number lines of $sdc"

# Read the netlist at every view corner
set view_corners {SS TT FF}
define_corners {*}$view_corners
foreach corner $view_corners {
    foreach lib [list {*}[timing_libraries $corner] {*}[block_libraries $corner]] {
        read_liberty -corner $corner $lib
    }
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# Read the constraints and keep every message. Unknown commands and names that
# match nothing fail, and other warnings are listed only, because the
# functional constraints themselves bound rst_n to the quads' pins, which the
# quad's timing view does not make endpoints.
record_port_delays
puts "handoff: reading $sdc"
sta::redirect_string_begin
set stopped [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
if {$stopped} {
    lappend failures "read_sdc stopped: $error"
}
set warnings 0
foreach message [split [string trim $messages] \n] {
    if {$message eq ""} {
        continue
    }
    puts "handoff: $message"
    incr warnings
    if {[regexp -nocase {unknown|invalid command|not supported|unsupported|ignored|not found} $message]} {
        lappend failures "reading: $message"
    }
}
puts "handoff: $warnings messages while reading"

# Compare the port delays with those that the committed constraints set
set differences [compare_port_delays [read_port_delays $::env(ORIGINAL)] $port_delays]
if {$differences > 0} {
    lappend failures "$differences port delays differ from the committed constraints"
}
if {[dict size $port_delays] == 0} {
    lappend failures "no port delay read"
}

# Give the verdict
foreach failure $failures {
    puts "handoff: $failure"
}
if {[llength $failures] > 0} {
    puts "handoff FAIL [file tail $sdc]"
    exit 1
}
puts "handoff PASS [file tail $sdc]"
