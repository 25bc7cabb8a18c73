// Reset synchronizer with test bypass

module rxa_reset_sync (
    input  wire clk,
    input  wire arst_n,
    input  wire scan_mode,
    input  wire test_rst_n,
    output wire rst_n
);

    reg rst_stage1;
    reg rst_stage2;

    // assert at once, release after two edges
    always @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            rst_stage1 <= 1'b0;
            rst_stage2 <= 1'b0;
        end else begin
            rst_stage1 <= 1'b1;
            rst_stage2 <= rst_stage1;
        end
    end

    // In scan shift and capture the reset pin drives every functional reset directly.
    // Written as an OR rather than a mux, because a mux is mapped glitch-free with a
    // consensus term that leaves the pin a path to the flops in functional mode. The two
    // agree, since arst_n is low whenever test_rst_n is low.
    assign rst_n = rst_stage2 | (scan_mode & test_rst_n);

endmodule
