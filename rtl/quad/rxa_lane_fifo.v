// Lane FIFO

module rxa_lane_fifo (
    input  wire        rx_clk,
    input  wire        rx_rst_n,
    input  wire        wr_en,
    input  wire [63:0] wr_data,
    input  wire        wr_os,
    input  wire        wr_boundary,
    input  wire        core_clk,
    input  wire        fifo_rst_n,
    input  wire        scan_en,
    input  wire        rd_en,
    input  wire [5:0]  raddr,
    input  wire [6:0]  rgray,
    output wire [63:0] rd_data,
    output wire [6:0]  wgray_sync,
    output reg  [63:0] tag_os,
    output reg  [63:0] tag_boundary,
    output wire        overflow
);

    reg  [6:0] wbin;
    reg  [6:0] wgray;
    wire [6:0] wbin_next;
    wire [6:0] rgray_rx;
    wire       full;
    wire       write;
    wire       overflow_now;
    wire       wclk_gated;
    wire       rclk_gated;

    reg        overflow_req;
    reg        overflow_pending;
    wire       overflow_raise;
    wire       overflow_ack_rx;
    wire       overflow_req_core;
    reg        overflow_ack;

    // compare with the returned read pointer
    assign full = (wgray == {~rgray_rx[6:5], rgray_rx[4:0]});
    assign write = wr_en & ~full;
    assign overflow_now = wr_en & full;

    // advance the write pointer
    assign wbin_next = wbin + 7'd1;

    always @(posedge rx_clk) begin
        if (!rx_rst_n) begin
            wbin  <= 7'd0;
            wgray <= 7'd0;
        end else if (write) begin
            wbin  <= wbin_next;
            wgray <= wbin_next ^ {1'b0, wbin_next[6:1]};
        end
    end

    // Leave the tags without reset. The read side looks only at entries that the
    // synchronized write pointer shows written.
    always @(posedge rx_clk) begin
        if (write) begin
            tag_os[wbin[5:0]]       <= wr_os;
            tag_boundary[wbin[5:0]] <= wr_boundary;
        end
    end

    // gate the macro clocks
    rxa_clock_gate u_wclk_gate (
        .clk         (rx_clk),
        .enable      (write),
        .test_enable (scan_en),
        .gclk        (wclk_gated)
    );

    rxa_clock_gate u_rclk_gate (
        .clk         (core_clk),
        .enable      (rd_en),
        .test_enable (scan_en),
        .gclk        (rclk_gated)
    );

    // Tie the macro's read enable high and let the gated clock start each read. This keeps
    // the macro pin off the late read enable.
    rxa_ram_64x64 u_ram (
        .wclk  (wclk_gated),
        .wen   (write),
        .waddr (wbin[5:0]),
        .wdata (wr_data),
        .rclk  (rclk_gated),
        .ren   (1'b1),
        .raddr (raddr),
        .rdata (rd_data)
    );

    // cross the pointers
    rxa_sync #(
        .WIDTH (7)
    ) u_wgray_sync (
        .clk (core_clk),
        .d   (wgray),
        .q   (wgray_sync)
    );

    rxa_sync #(
        .WIDTH (7)
    ) u_rgray_sync (
        .clk (rx_clk),
        .d   (rgray),
        .q   (rgray_rx)
    );

    // Hold an overflow request until it is acknowledged. An overflow during the handshake
    // stays pending and is raised once the acknowledge has fallen.
    assign overflow_raise = ~overflow_req & ~overflow_ack_rx & (overflow_pending | overflow_now);

    always @(posedge rx_clk) begin
        if (!rx_rst_n) begin
            overflow_req     <= 1'b0;
            overflow_pending <= 1'b0;
        end else begin
            if (overflow_req && overflow_ack_rx) begin
                overflow_req <= 1'b0;
            end else if (overflow_raise) begin
                overflow_req <= 1'b1;
            end
            if (overflow_raise) begin
                overflow_pending <= 1'b0;
            end else if (overflow_now) begin
                overflow_pending <= 1'b1;
            end
        end
    end

    rxa_sync #(
        .WIDTH (1)
    ) u_overflow_req_sync (
        .clk (core_clk),
        .d   (overflow_req),
        .q   (overflow_req_core)
    );

    // acknowledge the request
    always @(posedge core_clk) begin
        if (!fifo_rst_n) begin
            overflow_ack <= 1'b0;
        end else begin
            overflow_ack <= overflow_req_core;
        end
    end

    rxa_sync #(
        .WIDTH (1)
    ) u_overflow_ack_sync (
        .clk (rx_clk),
        .d   (overflow_ack),
        .q   (overflow_ack_rx)
    );

    assign overflow = overflow_req_core & ~overflow_ack;

endmodule
