// Margay-RXA receive lane aligner

module margay_rxa (
    // clocks and reset
    input  wire          core_clk,
    input  wire          rxclk_q0,
    input  wire          rxclk_q1,
    input  wire          rxclk_q2,
    input  wire          rxclk_q3,
    input  wire          rst_n,

    // lanes
    input  wire [63:0]   rx_l00_data,
    input  wire [63:0]   rx_l01_data,
    input  wire [63:0]   rx_l02_data,
    input  wire [63:0]   rx_l03_data,
    input  wire [63:0]   rx_l04_data,
    input  wire [63:0]   rx_l05_data,
    input  wire [63:0]   rx_l06_data,
    input  wire [63:0]   rx_l07_data,
    input  wire [63:0]   rx_l08_data,
    input  wire [63:0]   rx_l09_data,
    input  wire [63:0]   rx_l10_data,
    input  wire [63:0]   rx_l11_data,
    input  wire [63:0]   rx_l12_data,
    input  wire [63:0]   rx_l13_data,
    input  wire [63:0]   rx_l14_data,
    input  wire [63:0]   rx_l15_data,
    input  wire          rx_l00_valid,
    input  wire          rx_l01_valid,
    input  wire          rx_l02_valid,
    input  wire          rx_l03_valid,
    input  wire          rx_l04_valid,
    input  wire          rx_l05_valid,
    input  wire          rx_l06_valid,
    input  wire          rx_l07_valid,
    input  wire          rx_l08_valid,
    input  wire          rx_l09_valid,
    input  wire          rx_l10_valid,
    input  wire          rx_l11_valid,
    input  wire          rx_l12_valid,
    input  wire          rx_l13_valid,
    input  wire          rx_l14_valid,
    input  wire          rx_l15_valid,

    // flits
    output wire [1023:0] flit_data,
    output wire          flit_valid,
    input  wire          flit_ready,
    output wire [1:0]    flit_link,
    output wire          flit_beat,
    output wire [2:0]    flit_cw_start,
    output wire [2:0]    flit_cw_end,

    // status
    output wire [15:0]   st_lane_lock,
    output wire [47:0]   st_os_type,
    output wire [3:0]    st_link_up,
    output wire [3:0]    st_flit_lock,
    output wire [3:0]    st_flush,
    output wire [3:0]    st_drop,

    // configuration
    input  wire [31:0]   cfg_in_data,
    input  wire          cfg_in_valid,
    input  wire          cfg_in_last,
    output wire          cfg_in_ready,
    output wire [31:0]   cfg_out_data,
    output wire          cfg_out_valid,
    output wire          cfg_out_last,
    input  wire          cfg_out_ready,

    // scan
    input  wire          scan_en,
    input  wire          scan_mode,
    input  wire [107:0]  scan_in,
    output wire [107:0]  scan_out
);

    // synchronize the core reset
    wire core_rst_n;

    rxa_reset_sync u_core_reset_sync (
        .clk        (core_clk),
        .arst_n     (rst_n),
        .scan_mode  (scan_mode),
        .test_rst_n (rst_n),
        .rst_n      (core_rst_n)
    );

    // A copy of the core reset synchronizer gates flit_valid beside its pin,
    // since the one above stands at the west end with the configuration port.
    wire flit_rst_n;

    rxa_reset_sync u_flit_reset_sync (
        .clk        (core_clk),
        .arst_n     (rst_n),
        .scan_mode  (scan_mode),
        .test_rst_n (rst_n),
        .rst_n      (flit_rst_n)
    );

    // The top's own chains are stitched by the flow.
    assign scan_out[43:0] = 44'd0;

    // quad ports
    wire [1023:0] quad_data;
    wire [3:0]    q2t_valid;
    wire [3:0]    q2t_skip;
    wire [3:0]    q2t_boundary;
    wire [15:0]   q2t_parked;
    wire [15:0]   q2t_fill_low;
    wire [15:0]   q2t_fill_high;
    wire [15:0]   q2t_error;
    wire [15:0]   q2t_lock;
    wire [47:0]   q2t_os_type;
    wire [3:0]    q2t_in_reset;

    wire [3:0]    t2q_soft_reset;
    wire [3:0]    t2q_reverse;
    wire [3:0]    t2q_flush;
    wire [3:0]    t2q_release;
    wire [3:0]    t2q_read;
    wire [3:0]    t2q_skip_en;

    // settings
    wire [2:0]    bifurcation;
    wire [2:0]    link_shape;
    wire [3:0]    reverse;
    wire          link_cfg_changed;
    wire [3:0]    soft_reset;
    wire [3:0]    soft_reset_rise;
    wire [3:0]    lock_count;
    wire [7:0]    marker_interval;
    wire [15:0]   pol_override;
    wire [15:0]   pol_invert;

    // quads
    rxa_quad u_quad0 (
        .core_clk            (core_clk),
        .rx_clk              (rxclk_q0),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .scan_mode           (scan_mode),
        .scan_in             (scan_in[59:44]),
        .scan_out            (scan_out[59:44]),
        .rx_l0_data          (rx_l00_data),
        .rx_l1_data          (rx_l01_data),
        .rx_l2_data          (rx_l02_data),
        .rx_l3_data          (rx_l03_data),
        .rx_l0_valid         (rx_l00_valid),
        .rx_l1_valid         (rx_l01_valid),
        .rx_l2_valid         (rx_l02_valid),
        .rx_l3_valid         (rx_l03_valid),
        .t2q_soft_reset      (t2q_soft_reset[0]),
        .t2q_lock_count      (lock_count),
        .t2q_marker_interval (marker_interval),
        .t2q_pol_override    (pol_override[3:0]),
        .t2q_pol_invert      (pol_invert[3:0]),
        .t2q_reverse         (t2q_reverse[0]),
        .t2q_flush           (t2q_flush[0]),
        .t2q_release         (t2q_release[0]),
        .t2q_read            (t2q_read[0]),
        .t2q_skip_en         (t2q_skip_en[0]),
        .q2t_data            (quad_data[255:0]),
        .q2t_valid           (q2t_valid[0]),
        .q2t_skip            (q2t_skip[0]),
        .q2t_boundary        (q2t_boundary[0]),
        .q2t_parked          (q2t_parked[3:0]),
        .q2t_fill_low        (q2t_fill_low[3:0]),
        .q2t_fill_high       (q2t_fill_high[3:0]),
        .q2t_error           (q2t_error[3:0]),
        .q2t_lock            (q2t_lock[3:0]),
        .q2t_os_type         (q2t_os_type[11:0]),
        .q2t_in_reset        (q2t_in_reset[0])
    );

    rxa_quad u_quad1 (
        .core_clk            (core_clk),
        .rx_clk              (rxclk_q1),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .scan_mode           (scan_mode),
        .scan_in             (scan_in[75:60]),
        .scan_out            (scan_out[75:60]),
        .rx_l0_data          (rx_l04_data),
        .rx_l1_data          (rx_l05_data),
        .rx_l2_data          (rx_l06_data),
        .rx_l3_data          (rx_l07_data),
        .rx_l0_valid         (rx_l04_valid),
        .rx_l1_valid         (rx_l05_valid),
        .rx_l2_valid         (rx_l06_valid),
        .rx_l3_valid         (rx_l07_valid),
        .t2q_soft_reset      (t2q_soft_reset[1]),
        .t2q_lock_count      (lock_count),
        .t2q_marker_interval (marker_interval),
        .t2q_pol_override    (pol_override[7:4]),
        .t2q_pol_invert      (pol_invert[7:4]),
        .t2q_reverse         (t2q_reverse[1]),
        .t2q_flush           (t2q_flush[1]),
        .t2q_release         (t2q_release[1]),
        .t2q_read            (t2q_read[1]),
        .t2q_skip_en         (t2q_skip_en[1]),
        .q2t_data            (quad_data[511:256]),
        .q2t_valid           (q2t_valid[1]),
        .q2t_skip            (q2t_skip[1]),
        .q2t_boundary        (q2t_boundary[1]),
        .q2t_parked          (q2t_parked[7:4]),
        .q2t_fill_low        (q2t_fill_low[7:4]),
        .q2t_fill_high       (q2t_fill_high[7:4]),
        .q2t_error           (q2t_error[7:4]),
        .q2t_lock            (q2t_lock[7:4]),
        .q2t_os_type         (q2t_os_type[23:12]),
        .q2t_in_reset        (q2t_in_reset[1])
    );

    rxa_quad u_quad2 (
        .core_clk            (core_clk),
        .rx_clk              (rxclk_q2),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .scan_mode           (scan_mode),
        .scan_in             (scan_in[91:76]),
        .scan_out            (scan_out[91:76]),
        .rx_l0_data          (rx_l08_data),
        .rx_l1_data          (rx_l09_data),
        .rx_l2_data          (rx_l10_data),
        .rx_l3_data          (rx_l11_data),
        .rx_l0_valid         (rx_l08_valid),
        .rx_l1_valid         (rx_l09_valid),
        .rx_l2_valid         (rx_l10_valid),
        .rx_l3_valid         (rx_l11_valid),
        .t2q_soft_reset      (t2q_soft_reset[2]),
        .t2q_lock_count      (lock_count),
        .t2q_marker_interval (marker_interval),
        .t2q_pol_override    (pol_override[11:8]),
        .t2q_pol_invert      (pol_invert[11:8]),
        .t2q_reverse         (t2q_reverse[2]),
        .t2q_flush           (t2q_flush[2]),
        .t2q_release         (t2q_release[2]),
        .t2q_read            (t2q_read[2]),
        .t2q_skip_en         (t2q_skip_en[2]),
        .q2t_data            (quad_data[767:512]),
        .q2t_valid           (q2t_valid[2]),
        .q2t_skip            (q2t_skip[2]),
        .q2t_boundary        (q2t_boundary[2]),
        .q2t_parked          (q2t_parked[11:8]),
        .q2t_fill_low        (q2t_fill_low[11:8]),
        .q2t_fill_high       (q2t_fill_high[11:8]),
        .q2t_error           (q2t_error[11:8]),
        .q2t_lock            (q2t_lock[11:8]),
        .q2t_os_type         (q2t_os_type[35:24]),
        .q2t_in_reset        (q2t_in_reset[2])
    );

    rxa_quad u_quad3 (
        .core_clk            (core_clk),
        .rx_clk              (rxclk_q3),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .scan_mode           (scan_mode),
        .scan_in             (scan_in[107:92]),
        .scan_out            (scan_out[107:92]),
        .rx_l0_data          (rx_l12_data),
        .rx_l1_data          (rx_l13_data),
        .rx_l2_data          (rx_l14_data),
        .rx_l3_data          (rx_l15_data),
        .rx_l0_valid         (rx_l12_valid),
        .rx_l1_valid         (rx_l13_valid),
        .rx_l2_valid         (rx_l14_valid),
        .rx_l3_valid         (rx_l15_valid),
        .t2q_soft_reset      (t2q_soft_reset[3]),
        .t2q_lock_count      (lock_count),
        .t2q_marker_interval (marker_interval),
        .t2q_pol_override    (pol_override[15:12]),
        .t2q_pol_invert      (pol_invert[15:12]),
        .t2q_reverse         (t2q_reverse[3]),
        .t2q_flush           (t2q_flush[3]),
        .t2q_release         (t2q_release[3]),
        .t2q_read            (t2q_read[3]),
        .t2q_skip_en         (t2q_skip_en[3]),
        .q2t_data            (quad_data[1023:768]),
        .q2t_valid           (q2t_valid[3]),
        .q2t_skip            (q2t_skip[3]),
        .q2t_boundary        (q2t_boundary[3]),
        .q2t_parked          (q2t_parked[15:12]),
        .q2t_fill_low        (q2t_fill_low[15:12]),
        .q2t_fill_high       (q2t_fill_high[15:12]),
        .q2t_error           (q2t_error[15:12]),
        .q2t_lock            (q2t_lock[15:12]),
        .q2t_os_type         (q2t_os_type[47:36]),
        .q2t_in_reset        (q2t_in_reset[3])
    );

    // link control
    wire [2:0]  path_bifurcation;
    wire [3:0]  path_reverse;
    wire [3:0]  word_valid;
    wire [11:0] word_index;
    wire [3:0]  link_flush;
    wire [3:0]  drop;
    wire [3:0]  quad_in_reset;
    wire [3:0]  error_event;
    wire [3:0]  flit_lock_lost;

    rxa_link_ctrl u_link_ctrl (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .bifurcation      (bifurcation),
        .link_shape       (link_shape),
        .reverse          (reverse),
        .link_cfg_changed (link_cfg_changed),
        .soft_reset       (soft_reset),
        .soft_reset_rise  (soft_reset_rise),
        .q2t_valid        (q2t_valid),
        .q2t_skip         (q2t_skip),
        .q2t_boundary     (q2t_boundary),
        .q2t_parked       (q2t_parked),
        .q2t_fill_low     (q2t_fill_low),
        .q2t_fill_high    (q2t_fill_high),
        .q2t_error        (q2t_error),
        .q2t_lock         (q2t_lock),
        .q2t_os_type      (q2t_os_type),
        .q2t_in_reset     (q2t_in_reset),
        .t2q_soft_reset   (t2q_soft_reset),
        .t2q_reverse      (t2q_reverse),
        .t2q_flush        (t2q_flush),
        .t2q_release      (t2q_release),
        .t2q_read         (t2q_read),
        .t2q_skip_en      (t2q_skip_en),
        .path_bifurcation (path_bifurcation),
        .path_reverse     (path_reverse),
        .word_valid       (word_valid),
        .word_index       (word_index),
        .link_flush       (link_flush),
        .drop             (drop),
        .st_lane_lock     (st_lane_lock),
        .st_os_type       (st_os_type),
        .st_link_up       (st_link_up),
        .st_flit_lock     (st_flit_lock),
        .st_flush         (st_flush),
        .st_drop          (st_drop),
        .st_in_reset      (quad_in_reset),
        .error_event      (error_event),
        .flit_lock_lost   (flit_lock_lost)
    );

    // flit buffer and reassembly
    wire path_flit_valid;

    rxa_flit_path u_flit_path (
        .core_clk      (core_clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .bifurcation   (path_bifurcation),
        .reverse       (path_reverse),
        .quad_data     (quad_data),
        .word_valid    (word_valid),
        .word_index    (word_index),
        .link_flush    (link_flush),
        .flit_ready    (flit_ready),
        .flit_data     (flit_data),
        .flit_valid    (path_flit_valid),
        .flit_link     (flit_link),
        .flit_beat     (flit_beat),
        .flit_cw_start (flit_cw_start),
        .flit_cw_end   (flit_cw_end),
        .drop          (drop)
    );

    // configuration
    wire cfg_in_ready_raw;
    wire cfg_out_valid_raw;

    rxa_cfg_unit u_cfg (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .cfg_in_data     (cfg_in_data),
        .cfg_in_valid    (cfg_in_valid),
        .cfg_in_last     (cfg_in_last),
        .cfg_in_ready    (cfg_in_ready_raw),
        .cfg_out_data    (cfg_out_data),
        .cfg_out_valid   (cfg_out_valid_raw),
        .cfg_out_last    (cfg_out_last),
        .cfg_out_ready   (cfg_out_ready),
        .bifurcation     (bifurcation),
        .link_shape      (link_shape),
        .reverse         (reverse),
        .link_cfg_changed (link_cfg_changed),
        .soft_reset      (soft_reset),
        .soft_reset_rise (soft_reset_rise),
        .lock_count      (lock_count),
        .marker_interval (marker_interval),
        .pol_override    (pol_override),
        .pol_invert      (pol_invert),
        .lane_lock       (st_lane_lock),
        .link_up         (st_link_up),
        .flit_lock       (st_flit_lock),
        .quad_in_reset   (quad_in_reset),
        .flush_event     (st_flush),
        .drop_event      (st_drop),
        .error_event     (error_event),
        .flit_lock_lost  (flit_lock_lost)
    );

    // Gate the handshakes with the reset itself. The synchronous resets act only at the
    // next edge, and these ports must drop the moment rst_n falls.
    assign cfg_in_ready  = cfg_in_ready_raw & core_rst_n;
    assign cfg_out_valid = cfg_out_valid_raw & core_rst_n;
    assign flit_valid    = path_flit_valid & flit_rst_n;

endmodule
