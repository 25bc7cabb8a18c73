# Top settings

# Quad views from the placed partition
set quad_dir [expr {[info exists ::env(QUAD_DIR)] ? $::env(QUAD_DIR) : "build/rxa_quad"}]
set block_lefs [list $quad_dir/rxa_quad.lef]
set block_libs [list $quad_dir/rxa_quad_SS.lib]

# Outline: four 129.36 um quads with 9.72 um channels along the south edge,
# and 20 um at each end, so 588.8 um wide. The strip above the quads is about
# 72 um high, from the east-west wires that cross it. A narrower strip of
# 527 um overflowed by 3,196 tracks.
# The quads stand on a band of rows along the south edge, which holds each
# lane's port buffer and the hold delay that the quads' views ask for at
# their lane pins (about 50 ps at the fast corner, a few cells a lane). Its
# 20 rows leave 12 after the quads' halo, about 1,900 um2 for some 5,000
# cells. The die is then 130.4 um high (4.5 to 1).
set die_width    588.8
set die_height   130.4
set core_margin  1.08
set quad_gap     9.72
set quad_inset   20.0
set lane_band    5.4

# Width of the configuration unit's region at the strip's west end
set config_width 60.0

# Flit buffer: eight back-to-back pairs with 30 um pin channels between
# them, which spreads the buffer over about 400 um of the strip
set buffer_channel 30.0
set macro_halo     2.0
set min_row_length 14.0
set tap_distance   24.0

# Pins
set pin_layers {south M5 north M5 west M4 east M4}

# Routing
set top_signal_layer M7
set clock_bottom_layer M4

# Placement
set place_density 0.60

# Clock tree
set clock_tree_options {}

# Scan chains: clock, first and last chain index
set scan_chains {
    {core_clk 0 43}
}
set scan_max_length 250

# Settings of a later stepping
if {[info exists ::env(STEPPING)] && $::env(STEPPING) ne ""} {
    source [file join [file dirname [info script]] $::env(STEPPING).tcl]
}
