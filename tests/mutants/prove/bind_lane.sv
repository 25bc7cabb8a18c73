// Lane proof

bind rxa_lane_fifo rxa_prove_tag_rule #(.ASSUME(1)) u_prove_tag_rule (.*);
bind rxa_fifo_read rxa_prove_read_rule #(.ASSUME(1)) u_prove_read_rule (.*);
bind rxa_fifo_read rxa_prove_head_rule #(.ASSUME(0)) u_prove_head_rule (.*);

bind rxa_prove_lane rxa_prove_lane_lemmas u_prove_lemmas (
    .core_edge_seen (core_edge_seen),
    .rst_n          (rst_n),
    .core_sync1     (u_reset.u_core_reset.rst_stage1),
    .core_sync2     (u_reset.u_core_reset.rst_stage2),
    .soft_reset     (u_reset.soft_reset),
    .fifo_in_reset  (u_reset.fifo_in_reset),
    .rx_reset_seen  (u_reset.rx_reset_seen),
    .rx_sync1       (u_reset.u_rx_reset.rst_stage1),
    .rx_sync2       (u_reset.u_rx_reset.rst_stage2),
    .report1        (u_reset.u_rx_reset_report.sync_stage1),
    .report2        (u_reset.u_rx_reset_report.sync_stage2),
    .tag_rule_armed (u_fifo.u_prove_tag_rule.reset_seen),
    .wbin           (u_fifo.wbin),
    .wgray          (u_fifo.wgray),
    .wgray1         (u_fifo.u_wgray_sync.sync_stage1),
    .wgray2         (u_fifo.u_wgray_sync.sync_stage2),
    .rgray1         (u_fifo.u_rgray_sync.sync_stage1),
    .rgray2         (u_fifo.u_rgray_sync.sync_stage2),
    .raddr          (u_read.raddr),
    .raddr_inc      (u_read.raddr_inc),
    .rgray          (u_read.rgray),
    .rgray_inc      (u_read.rgray_inc),
    .tag_os         (u_fifo.tag_os),
    .tag_boundary   (u_fifo.tag_boundary)
);
