// Lane lock and ordered-set status

module rxa_quad_status (
    input  wire        rx_clk,
    input  wire        rx_rst_n,
    input  wire [3:0]  lock,
    input  wire [11:0] os_type,
    input  wire        core_clk,
    input  wire        fifo_rst_n,
    output reg  [3:0]  q2t_lock,
    output reg  [11:0] q2t_os_type
);

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire       lock_core;
            reg  [2:0] os_held;
            reg        os_req;
            wire       os_req_core;
            reg        os_ack;
            wire       os_ack_rx;

            // synchronize the lock
            rxa_sync #(
                .WIDTH (1)
            ) u_lock_sync (
                .clk (core_clk),
                .d   (lock[lane]),
                .q   (lock_core)
            );

            always @(posedge core_clk) begin
                if (!fifo_rst_n) begin
                    q2t_lock[lane] <= 1'b0;
                end else begin
                    q2t_lock[lane] <= lock_core;
                end
            end

            // Offer a new type only when the last one was taken, so the held code never
            // changes while the core side may sample it.
            always @(posedge rx_clk) begin
                if (!rx_rst_n) begin
                    os_held <= 3'd0;
                    os_req  <= 1'b0;
                end else if (os_req == os_ack_rx && os_type[3*lane +: 3] != os_held) begin
                    os_held <= os_type[3*lane +: 3];
                    os_req  <= ~os_req;
                end
            end

            rxa_sync #(
                .WIDTH (1)
            ) u_req_sync (
                .clk (core_clk),
                .d   (os_req),
                .q   (os_req_core)
            );

            // take the held type on a request toggle
            always @(posedge core_clk) begin
                if (!fifo_rst_n) begin
                    os_ack                   <= 1'b0;
                    q2t_os_type[3*lane +: 3] <= 3'd0;
                end else if (os_req_core != os_ack) begin
                    os_ack                   <= os_req_core;
                    q2t_os_type[3*lane +: 3] <= os_held;
                end
            end

            rxa_sync #(
                .WIDTH (1)
            ) u_ack_sync (
                .clk (rx_clk),
                .d   (os_ack),
                .q   (os_ack_rx)
            );
        end
    endgenerate

endmodule
