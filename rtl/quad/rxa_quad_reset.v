// Quad reset control

module rxa_quad_reset (
    input  wire core_clk,
    input  wire rx_clk,
    input  wire rst_n,
    input  wire scan_mode,
    input  wire soft_reset_in,
    output wire core_rst_n,
    output wire rx_rst_n,
    output reg  soft_reset,
    output reg  fifo_in_reset,
    output wire fifo_rst_n
);

    wire rx_arst_n;
    wire rx_rst_n_core;
    reg  rx_reset_seen;

    // synchronize the core reset
    rxa_reset_sync u_core_reset (
        .clk        (core_clk),
        .arst_n     (rst_n),
        .scan_mode  (scan_mode),
        .test_rst_n (rst_n),
        .rst_n      (core_rst_n)
    );

    // register the soft reset
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            soft_reset <= 1'b0;
        end else begin
            soft_reset <= soft_reset_in;
        end
    end

    // Feed the soft reset to the receive synchronizer's asynchronous input so that it acts
    // while rx_clk is stopped. Both terms come from a pin or a flop and cannot glitch.
    assign rx_arst_n = rst_n & ~soft_reset;

    rxa_reset_sync u_rx_reset (
        .clk        (rx_clk),
        .arst_n     (rx_arst_n),
        .scan_mode  (scan_mode),
        .test_rst_n (rst_n),
        .rst_n      (rx_rst_n)
    );

    // report the receive reset back
    rxa_sync #(
        .WIDTH (1)
    ) u_rx_reset_report (
        .clk (core_clk),
        .d   (rx_rst_n),
        .q   (rx_rst_n_core)
    );

    // Hold the core side until the report shows the receive reset low and then high. After
    // rst_n only the rise is awaited, because rst_n clears the receive synchronizer directly
    // and the core reset outlasts the report's two stages.
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            fifo_in_reset <= 1'b1;
            rx_reset_seen <= 1'b1;
        end else if (soft_reset) begin
            fifo_in_reset <= 1'b1;
            rx_reset_seen <= 1'b0;
        end else if (!rx_rst_n_core) begin
            rx_reset_seen <= 1'b1;
        end else if (rx_reset_seen) begin
            fifo_in_reset <= 1'b0;
        end
    end

    // clear the core side at once
    assign fifo_rst_n = core_rst_n & ~soft_reset & ~fifo_in_reset;

endmodule
