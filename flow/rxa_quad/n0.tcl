# Quad settings of the N0 derivative

source [file join [file dirname [info script]] c0.tcl]

# Outline for the 640 um port: C0's cells in a flatter quad. Four quads at a
# pitch of about 160 um with 10 um channels leave about 4 um at each end of
# the top's core, and every quad then faces its four 40 um lane slots alike.
# The core is 154 rows (41.58 um) high, so 147.84 x 41.58 um against C0's
# 127.2 x 48.6, and the die 150.0 x 43.74 um (6,561 um2).
set die_width   150.0
set die_height  43.74

# Macros: the 28 um macro and its 2 um halo leave 9.6 um of full rows in
# a column, 3.4 um north of it for the gather and 6.2 um south for the
# receive logic
set macro_north_gap 5.4

# Lane slots of the PHY row in quad coordinates: the quad's west edge stands
# 5.04 um east of its first slot's west end
set lane_slot_width  40.0
set lane_slot_offset -5.04

# Give a buffer to every output that a register drives alone. The first N0
# layout ended a scan chain on a spare flop, which then drove its scan_out
# port straight, and sign-off wants a buffer at every port.
set buffer_register_outputs 1

# Let the clock trees end in edges of up to 70 ps at the registers. Without
# a limit they ended in edges of about 35 ps, behind larger leaf buffers, and
# drew 1.62 mW in the workload. With 70 ps the quad drew about
# 0.3 mW less at the routed repair stage, and its rx_clk tree came out 30 ps
# later with the same core_clk latency.
set clock_sink_slew 70.0
