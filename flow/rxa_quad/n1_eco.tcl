# Quad N1 change: SKP drop threshold from the top

# Registers whose inputs the change rebuilds: the threshold copy, and each
# lane's fill flag, which compares the fill count with it
set eco_changed {u_read.skip_threshold_q* u_read.g_lane[[]*[]].u_read.fill_high}

# Cut the cones at the fill counts, which both netlists keep by name
set eco_cuts {u_read.g_lane[[]*[]].u_read.fill[[]*[]]}

# Clock the threshold copy with the command registers from the top
set eco_clock_references {* {u_read.skip_en_q$_SDFF_PP0_}}
set eco_clock_port core_clk
set eco_groups {}

# New pins on the north edge east of its last pin, four M5 tracks apart. The
# sign-off's pin order check compares each start pin with the pin west of it,
# so a new pin between two start pins would change the order of the next one.
set eco_pins {
    t2q_skip_threshold[0] q2t_data[255] 0.192
    t2q_skip_threshold[1] q2t_data[255] 0.384
    t2q_skip_threshold[2] q2t_data[255] 0.576
    t2q_skip_threshold[3] q2t_data[255] 0.768
    t2q_skip_threshold[4] q2t_data[255] 0.960
    t2q_skip_threshold[5] q2t_data[255] 1.152
}
set eco_pin_gap 0.1

# Repair hold with 40 ps to spare. The stage times the new wires from the
# global route, and with 5 ps the sign-off found the path from a new pin to
# its copy register 0.3 ps short at FF after detailed routing.
set eco_hold_margin 40.0

# The start is the level's own routed database
set eco_start_from_def 0
set eco_start_counts {special 2 rules 1}

# Paths of the change to report
set eco_paths {
    {get_ports t2q_skip_threshold*} {get_cells u_read.skip_threshold_q*}
    {get_cells u_read.skip_threshold_q*} {get_cells u_read.g_lane*.u_read.fill_high*}
}
