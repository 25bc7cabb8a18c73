// Quad partition

module rxa_quad #(
    parameter HUNT_OFFSETS = 64
) (
    input  wire         core_clk,
    input  wire         rx_clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    input  wire [63:0]  rx_l0_data,
    input  wire [63:0]  rx_l1_data,
    input  wire [63:0]  rx_l2_data,
    input  wire [63:0]  rx_l3_data,
    input  wire         rx_l0_valid,
    input  wire         rx_l1_valid,
    input  wire         rx_l2_valid,
    input  wire         rx_l3_valid,

    input  wire         t2q_soft_reset,
    input  wire [3:0]   t2q_lock_count,
    input  wire [7:0]   t2q_marker_interval,
    input  wire [3:0]   t2q_pol_override,
    input  wire [3:0]   t2q_pol_invert,
    input  wire         t2q_reverse,
    input  wire         t2q_flush,
    input  wire         t2q_release,
    input  wire         t2q_read,
    input  wire         t2q_skip_en,

    output wire [255:0] q2t_data,
    output wire         q2t_valid,
    output wire         q2t_skip,
    output wire         q2t_boundary,
    output wire [3:0]   q2t_parked,
    output wire [3:0]   q2t_fill_low,
    output wire [3:0]   q2t_fill_high,
    output wire [3:0]   q2t_error,
    output wire [3:0]   q2t_lock,
    output wire [11:0]  q2t_os_type,
    output wire         q2t_in_reset
);

    wire         core_rst_n;
    wire         rx_rst_n;
    wire         soft_reset;
    wire         fifo_rst_n;

    wire [3:0]   lock_count;
    wire [7:0]   marker_interval;
    wire [3:0]   pol_override;
    wire [3:0]   pol_invert;

    wire [255:0] rx_data;
    wire [3:0]   rx_valid;
    wire [3:0]   wr_en;
    wire [255:0] wr_data;
    wire [3:0]   wr_os;
    wire [3:0]   wr_boundary;
    wire [3:0]   lane_lock;
    wire [11:0]  lane_os_type;

    wire         rd_en;
    wire [23:0]  raddr;
    wire [27:0]  rgray;
    wire [255:0] rd_data;
    wire [27:0]  wgray_sync;
    wire [255:0] tag_os;
    wire [255:0] tag_boundary;
    wire [3:0]   overflow;

    // tie scan off until stitching
    assign scan_out = 16'd0;

    // reset both domains
    rxa_quad_reset u_reset (
        .core_clk      (core_clk),
        .rx_clk        (rx_clk),
        .rst_n         (rst_n),
        .scan_mode     (scan_mode),
        .soft_reset_in (t2q_soft_reset),
        .core_rst_n    (core_rst_n),
        .rx_rst_n      (rx_rst_n),
        .soft_reset    (soft_reset),
        .fifo_in_reset (q2t_in_reset),
        .fifo_rst_n    (fifo_rst_n)
    );

    // hold the receive settings
    rxa_quad_settings u_settings (
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .soft_reset         (soft_reset),
        .lock_count_in      (t2q_lock_count),
        .marker_interval_in (t2q_marker_interval),
        .pol_override_in    (t2q_pol_override),
        .pol_invert_in      (t2q_pol_invert),
        .rx_clk             (rx_clk),
        .rx_rst_n           (rx_rst_n),
        .lock_count         (lock_count),
        .marker_interval    (marker_interval),
        .pol_override       (pol_override),
        .pol_invert         (pol_invert)
    );

    // build the lanes
    assign rx_data  = {rx_l3_data, rx_l2_data, rx_l1_data, rx_l0_data};
    assign rx_valid = {rx_l3_valid, rx_l2_valid, rx_l1_valid, rx_l0_valid};

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            rxa_lane_rx #(
                .HUNT_OFFSETS (HUNT_OFFSETS)
            ) u_rx (
                .rx_clk          (rx_clk),
                .rx_rst_n        (rx_rst_n),
                .rx_data         (rx_data[64*lane +: 64]),
                .rx_valid        (rx_valid[lane]),
                .lock_count      (lock_count),
                .marker_interval (marker_interval),
                .pol_override    (pol_override[lane]),
                .pol_invert      (pol_invert[lane]),
                .wr_en           (wr_en[lane]),
                .wr_data         (wr_data[64*lane +: 64]),
                .wr_os           (wr_os[lane]),
                .wr_boundary     (wr_boundary[lane]),
                .lock            (lane_lock[lane]),
                .os_type         (lane_os_type[3*lane +: 3])
            );

            rxa_lane_fifo u_fifo (
                .rx_clk       (rx_clk),
                .rx_rst_n     (rx_rst_n),
                .wr_en        (wr_en[lane]),
                .wr_data      (wr_data[64*lane +: 64]),
                .wr_os        (wr_os[lane]),
                .wr_boundary  (wr_boundary[lane]),
                .core_clk     (core_clk),
                .fifo_rst_n   (fifo_rst_n),
                .scan_en      (scan_en),
                .rd_en        (rd_en),
                .raddr        (raddr[6*lane +: 6]),
                .rgray        (rgray[7*lane +: 7]),
                .rd_data      (rd_data[64*lane +: 64]),
                .wgray_sync   (wgray_sync[7*lane +: 7]),
                .tag_os       (tag_os[64*lane +: 64]),
                .tag_boundary (tag_boundary[64*lane +: 64]),
                .overflow     (overflow[lane])
            );
        end
    endgenerate

    // read and gather
    rxa_quad_read u_read (
        .core_clk      (core_clk),
        .fifo_rst_n    (fifo_rst_n),
        .t2q_reverse   (t2q_reverse),
        .t2q_flush     (t2q_flush),
        .t2q_release   (t2q_release),
        .t2q_read      (t2q_read),
        .t2q_skip_en   (t2q_skip_en),
        .wgray_sync    (wgray_sync),
        .tag_os        (tag_os),
        .tag_boundary  (tag_boundary),
        .rd_data       (rd_data),
        .overflow      (overflow),
        .rd_en         (rd_en),
        .raddr         (raddr),
        .rgray         (rgray),
        .q2t_data      (q2t_data),
        .q2t_valid     (q2t_valid),
        .q2t_skip      (q2t_skip),
        .q2t_boundary  (q2t_boundary),
        .q2t_parked    (q2t_parked),
        .q2t_fill_low  (q2t_fill_low),
        .q2t_fill_high (q2t_fill_high),
        .q2t_error     (q2t_error)
    );

    // report lock and ordered sets
    rxa_quad_status u_status (
        .rx_clk      (rx_clk),
        .rx_rst_n    (rx_rst_n),
        .lock        (lane_lock),
        .os_type     (lane_os_type),
        .core_clk    (core_clk),
        .fifo_rst_n  (fifo_rst_n),
        .q2t_lock    (q2t_lock),
        .q2t_os_type (q2t_os_type)
    );

endmodule
