// Real and mutated read side

bind rxa_quad_read rxa_prove_read_env u_prove_env (.*);
bind rxa_quad_read rxa_prove_read_shadow u_prove_shadow (.*);

bind rxa_quad_read rxa_prove_read_lemmas u_prove_lemmas (
    .settled           (u_prove_shadow.settled),
    .fifo_rst_n        (fifo_rst_n),
    .real_commands     ({reverse_q, flush_q, release_q, read_q, skip_en_q}),
    .shadow_commands   ({u_prove_shadow.u_shadow.reverse_q, u_prove_shadow.u_shadow.flush_q, u_prove_shadow.u_shadow.release_q, u_prove_shadow.u_shadow.read_q, u_prove_shadow.u_shadow.skip_en_q}),
    .real_flags        ({q2t_valid, q2t_skip, q2t_boundary, 1'b0}),
    .shadow_flags      ({u_prove_shadow.u_shadow.q2t_valid, u_prove_shadow.u_shadow.q2t_skip, u_prove_shadow.u_shadow.q2t_boundary, 1'b0}),
    .real_state        ({g_lane[3].u_read.state, g_lane[2].u_read.state, g_lane[1].u_read.state, g_lane[0].u_read.state}),
    .shadow_state      ({u_prove_shadow.u_shadow.g_lane[3].u_read.state, u_prove_shadow.u_shadow.g_lane[2].u_read.state, u_prove_shadow.u_shadow.g_lane[1].u_read.state, u_prove_shadow.u_shadow.g_lane[0].u_read.state}),
    .real_raddr        ({g_lane[3].u_read.raddr, g_lane[2].u_read.raddr, g_lane[1].u_read.raddr, g_lane[0].u_read.raddr}),
    .shadow_raddr      ({u_prove_shadow.u_shadow.g_lane[3].u_read.raddr, u_prove_shadow.u_shadow.g_lane[2].u_read.raddr, u_prove_shadow.u_shadow.g_lane[1].u_read.raddr, u_prove_shadow.u_shadow.g_lane[0].u_read.raddr}),
    .real_raddr_inc    ({g_lane[3].u_read.raddr_inc, g_lane[2].u_read.raddr_inc, g_lane[1].u_read.raddr_inc, g_lane[0].u_read.raddr_inc}),
    .shadow_raddr_inc  ({u_prove_shadow.u_shadow.g_lane[3].u_read.raddr_inc, u_prove_shadow.u_shadow.g_lane[2].u_read.raddr_inc, u_prove_shadow.u_shadow.g_lane[1].u_read.raddr_inc, u_prove_shadow.u_shadow.g_lane[0].u_read.raddr_inc}),
    .real_rgray_inc    ({g_lane[3].u_read.rgray_inc, g_lane[2].u_read.rgray_inc, g_lane[1].u_read.rgray_inc, g_lane[0].u_read.rgray_inc}),
    .shadow_rgray_inc  ({u_prove_shadow.u_shadow.g_lane[3].u_read.rgray_inc, u_prove_shadow.u_shadow.g_lane[2].u_read.rgray_inc, u_prove_shadow.u_shadow.g_lane[1].u_read.rgray_inc, u_prove_shadow.u_shadow.g_lane[0].u_read.rgray_inc}),
    .real_leave_head   ({g_lane[3].u_read.leave_head, g_lane[2].u_read.leave_head, g_lane[1].u_read.leave_head, g_lane[0].u_read.leave_head}),
    .shadow_leave_head ({u_prove_shadow.u_shadow.g_lane[3].u_read.leave_head, u_prove_shadow.u_shadow.g_lane[2].u_read.leave_head, u_prove_shadow.u_shadow.g_lane[1].u_read.leave_head, u_prove_shadow.u_shadow.g_lane[0].u_read.leave_head}),
    .real_missed       ({g_lane[3].u_read.missed, g_lane[2].u_read.missed, g_lane[1].u_read.missed, g_lane[0].u_read.missed}),
    .shadow_missed     ({u_prove_shadow.u_shadow.g_lane[3].u_read.missed, u_prove_shadow.u_shadow.g_lane[2].u_read.missed, u_prove_shadow.u_shadow.g_lane[1].u_read.missed, u_prove_shadow.u_shadow.g_lane[0].u_read.missed}),
    .has_word          (has_word),
    .head_boundary     (head_boundary)
);
