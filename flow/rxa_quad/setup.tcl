# Quad partition settings

# Outline from the synthesis at HUNT_OFFSETS 64 and its first placement, at
# the slow corner:
#   standard cells            1956 um2 (16,904 cells, 3,004 flops)
#   scan flops, +0.073 each    219 um2
#   taps and end caps           54 um2
#   tie and repair buffers      66 um2 (first placement)
#   four FIFO macros           917 um2
#   total                     3212 um2, so 6177 um2 of core at 52%
# The core is 180 rows (48.6 um) high, which leaves about 10 um south and
# north of the 28 um macros, and 127.2 um wide, 31.8 um a lane, which keeps
# 19 um of rows beside each macro. A 1.08 um margin surrounds it. The clock
# tree and later repairs will raise the utilization by a few points.
set die_width   129.36
set die_height  50.76
set core_margin 1.08

# Macros
set macro_halo      2.0
set macro_north_gap 8.0
set tap_distance    24.0
set min_row_length  14.0

# Pins
set pin_layers {south M5 north M5 west M4 east M4}

# Routing
set top_signal_layer M6
set clock_bottom_layer M4

# Placement
set place_density 0.60

# Clock tree
set clock_tree_options {}

# Scan chains: clock, first and last chain index
set scan_chains {
    {rx_clk   0 11}
    {core_clk 12 15}
}
set scan_max_length 250

# Settings of a later stepping
if {[info exists ::env(STEPPING)] && $::env(STEPPING) ne ""} {
    source [file join [file dirname [info script]] $::env(STEPPING).tcl]
}
