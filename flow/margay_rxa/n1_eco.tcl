# Top N1 change: SKIP_CFG register and its threshold to the quads

# Registers and pins whose inputs the change rebuilds: the new select bit of
# the parser, every command register that the new range check holds back,
# the read handshake and address, since a read of 8'h0A is now a register's,
# the SKIP_CFG register, the read data that returns it, and the quads'
# threshold pins
set eco_changed {
    u_cfg.u_parser.write_select[[]12[]]
    u_cfg.u_parser.cmd_select[[]*[]]
    u_cfg.u_parser.cmd_data[[]*[]]
    u_cfg.u_parser.cmd_write
    u_cfg.u_parser.cmd_error
    u_cfg.u_parser.cmd_read
    u_cfg.u_parser.busy
    u_cfg.u_parser.in_ready
    u_cfg.u_parser.read_address[[]*[]]
    u_cfg.u_regs.skip_threshold[[]*[]]
    u_cfg.u_regs.read_data[[][0-5][]]
    u_quad[0-3]
}

# The cones end at registers and ports
set eco_cuts {}

# Clock each new register with its neighbours of the configuration unit
set eco_clock_references {
    u_cfg.u_parser.* {u_cfg.u_parser.write_select[11]$_DFFE_PP_}
    u_cfg.u_regs.*   {u_cfg.u_regs.marker_interval[0]$_DFFE_PP_}
}
set eco_clock_port core_clk

# Groups that new registers join. N0's configuration group holds only the
# spares and the reset synchronizer, since the scan swap made the registers
# anew outside it, and its registers stand at x 130 to 225 um. The new
# registers stay beside them and join no group.
set eco_groups {}

# Ports and pins stay N0's
set eco_pins {}
set eco_pin_gap 0.1

# The start is N0's routed top read from its DEF, on the N1 quad's abstract
set eco_start_from_def 1
set eco_start_counts {special 2 rules 2 regions 1 groups 1}

# Paths of the change to report
set eco_paths {
    {get_cells u_cfg.u_regs.skip_threshold*} {get_pins u_quad*/t2q_skip_threshold*}
    {get_cells u_cfg.u_parser.*} {get_cells u_cfg.u_parser.cmd_*}
    {get_cells u_cfg.u_parser.cmd_*} {get_cells u_cfg.u_regs.*}
}
