# Top settings of the N0 derivative

source [file join [file dirname [info script]] c0.tcl]

# Outline of the 640 um port: 16 lane slots of 40 um, under a 128 um strip.
# The 150 um quads stand at a pitch of 159.984 um, the nearest to 160 on the
# 0.048 um grid that a block is placed on, so the channels are 9.984 um and
# quad 0 starts 5.04 um from the die's west edge. Each quad then faces its
# own four slots to within 0.05 um.
set die_width   640.0
set die_height  128.0
set quad_gap    9.984
set quad_inset  3.96

# Keep the rows in the channels between the quads, 5.9 um long with a tap
# at each end. Without them no row stood beside the quads at all, and the
# sign-off's placement check, which indexes rows by height, could not run.
set min_row_length 4.0

# Move a spare group that falls on a quad 1.5 um past the quad's halo, which
# puts the groups beside the channels into the channels' rows. At 1.0 um
# they missed the rows' last partial micron, which the spare stage's map of
# the rows leaves out, went to the lane band and the strip instead, and left
# the middle of each channel 27 um from a group.
set spare_side_gap 1.5

# Lane slots of the PHY row, lane 0 at the die's west edge
set lane_slot_width 40.0

# Balance the quads against the strip again on the global routes. In C0 the
# quads' branch, balanced at the tree stage, arrived 40 to 52 ps after the
# strip's mean once routed, against 16 to 21 ps in A0.
set balance_after_route 1

# Route the clock trees' upper nets, the trunk and the quads' branch among
# them, on M6 and M7. The router had put the quads' west branch on 124 um of
# M4 and the east one on 123 um of M6, whose resistance is 40% lower, and
# the two halves arrived up to 28 ps apart.
set clock_bottom_layer M6

# Give a buffer to every output that a register drives alone. The first N0
# layout ended a scan chain on a spare flop, which then drove its scan_out
# port straight, and sign-off wants a buffer at every port.
set buffer_register_outputs 1

# Delay rst_n into the flit path's reset synchronizer as well as the core's.
# Release 1.2's top clocks the strip about 50 ps later than the first N0
# layouts, after the second balance, and the flit synchronizer's clear then
# came 10.7 ps early for its removal check in scan shift at FF.
set release_delay_synchronizers {u_core_reset_sync u_flit_reset_sync}

# Put a repeater halfway along each half of the quads' branch. From the root
# at the strip's centre to the branch buffer above each pair of quads is
# about 160 um on M6 and M7, and in release 1.2's top the east half's input
# slew reached 321.5 ps against the limit of 320.
set quad_branch_repeater 1

# Size only the cells of failing paths in the setup repairs of the global
# route and routed repair stages. Sizing every cell there took the
# repeaters on the quads' words from 5 to 12 drive, with 200 ps to spare on
# their paths. The tree stage keeps its repair of every cell: without it
# that stage ended 721 ps short.
set setup_repair_few_cells {grt eco}
