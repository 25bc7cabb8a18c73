// Ordered-set and boundary tags exclude each other

module rxa_prove_tag_rule #(
    parameter ASSUME = 0
) (
    input wire rx_clk,
    input wire rx_rst_n,
    input wire wr_os,
    input wire wr_boundary
);

    reg reset_seen = 1'b0;

    always @(posedge rx_clk) begin
        if (!rx_rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    always @* begin
        if (reset_seen) begin
            if (ASSUME) begin
                assume (!(wr_os && wr_boundary));
            end else begin
                assert (!(wr_os && wr_boundary));
            end
        end
    end

endmodule
