# Quad N2 change: receive reset after the core side, and training sets only in their group

# Registers whose inputs the change rebuilds: the receive reset synchronizer,
# whose asynchronous input takes the core reset as well, and each lane's
# ordered-set and boundary tags and the flag of the word before them. Each
# lane gains the flag that marks a training group.
set eco_changed {
    u_reset.u_rx_reset.rst_stage*
    g_lane[[]*[]].u_rx.wr_os*
    g_lane[[]*[]].u_rx.wr_boundary*
    g_lane[[]*[]].u_rx.follows_os*
    g_lane[[]*[]].u_rx.in_training*
}

# The cones end at registers and ports
set eco_cuts {}

# Clock each new flag beside the flag of the word before it in its own lane.
# These patterns go to string match, where ? stands for a bracket.
set eco_clock_references {
    g_lane?0?.* {g_lane[0].u_rx.follows_os$_DFFE_PP_}
    g_lane?1?.* {g_lane[1].u_rx.follows_os$_DFFE_PP_}
    g_lane?2?.* {g_lane[2].u_rx.follows_os$_DFFE_PP_}
    g_lane?3?.* {g_lane[3].u_rx.follows_os$_DFFE_PP_}
}
set eco_clock_port rx_clk
set eco_groups {}

# No new pins
set eco_pins {}
set eco_pin_gap 0.1

# The start is the level's own routed database
set eco_start_from_def 0
set eco_start_counts {special 2 rules 1}

# Paths of the change to report
set eco_paths {
    {get_cells u_reset.u_core_reset.rst_stage2*} {get_cells u_reset.u_rx_reset.rst_stage*}
    {get_cells g_lane*.u_rx.aligned_word*} {get_cells {g_lane*.u_rx.wr_os* g_lane*.u_rx.wr_boundary* g_lane*.u_rx.follows_os* g_lane*.u_rx.in_training*}}
}
