// Mutated read side beside the real one

module rxa_prove_read_shadow (
    input wire         core_clk,
    input wire         fifo_rst_n,
    input wire         t2q_reverse,
    input wire         t2q_flush,
    input wire         t2q_release,
    input wire         t2q_read,
    input wire         t2q_skip_en,
`ifdef RXA_SKIP_THRESHOLD
    // N1's threshold input, which the shadow reads as the real read side does
    input wire [5:0]   t2q_skip_threshold,
`endif
    input wire [27:0]  wgray_sync,
    input wire [255:0] tag_os,
    input wire [255:0] tag_boundary,
    input wire [255:0] rd_data,
    input wire [3:0]   overflow,
    input wire         rd_en,
    input wire [23:0]  raddr,
    input wire [27:0]  rgray,
    input wire [255:0] q2t_data,
    input wire         q2t_valid,
    input wire         q2t_skip,
    input wire         q2t_boundary,
    input wire [3:0]   q2t_parked,
    input wire [3:0]   q2t_fill_low,
    input wire [3:0]   q2t_fill_high,
    input wire [3:0]   q2t_error
);

    wire         shadow_rd_en;
    wire [23:0]  shadow_raddr;
    wire [27:0]  shadow_rgray;
    wire [255:0] shadow_data;
    wire         shadow_valid;
    wire         shadow_skip;
    wire         shadow_boundary;
    wire [3:0]   shadow_parked;
    wire [3:0]   shadow_fill_low;
    wire [3:0]   shadow_fill_high;
    wire [3:0]   shadow_error;

    mut_rxa_quad_read u_shadow (
        .core_clk      (core_clk),
        .fifo_rst_n    (fifo_rst_n),
        .t2q_reverse   (t2q_reverse),
        .t2q_flush     (t2q_flush),
        .t2q_release   (t2q_release),
        .t2q_read      (t2q_read),
        .t2q_skip_en   (t2q_skip_en),
`ifdef RXA_SKIP_THRESHOLD
        .t2q_skip_threshold (t2q_skip_threshold),
`endif
        .wgray_sync    (wgray_sync),
        .tag_os        (tag_os),
        .tag_boundary  (tag_boundary),
        .rd_data       (rd_data),
        .overflow      (overflow),
        .rd_en         (shadow_rd_en),
        .raddr         (shadow_raddr),
        .rgray         (shadow_rgray),
        .q2t_data      (shadow_data),
        .q2t_valid     (shadow_valid),
        .q2t_skip      (shadow_skip),
        .q2t_boundary  (shadow_boundary),
        .q2t_parked    (shadow_parked),
        .q2t_fill_low  (shadow_fill_low),
        .q2t_fill_high (shadow_fill_high),
        .q2t_error     (shadow_error)
    );

    // count core edges from the first reset edge
    reg [1:0] settled = 2'd0;

    always @(posedge core_clk) begin
        if (!fifo_rst_n) begin
            settled <= (settled == 2'd0) ? 2'd1 : settled;
        end else if (settled == 2'd1) begin
            settled <= 2'd2;
        end
    end

    always @* begin
        if (settled != 2'd0) begin
            assert (shadow_rd_en == rd_en);
            assert (shadow_raddr == raddr);
            assert (shadow_rgray == rgray);
            assert (shadow_valid == q2t_valid);
            assert (shadow_skip == q2t_skip);
            assert (shadow_boundary == q2t_boundary);
            assert (shadow_parked == q2t_parked);
            assert (shadow_fill_low == q2t_fill_low);
            assert (shadow_fill_high == q2t_fill_high);
            assert (shadow_error == q2t_error);
        end
        if (settled == 2'd2) begin
            assert (shadow_data == q2t_data);
        end
    end

endmodule
