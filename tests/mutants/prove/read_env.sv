// Core side from a reset

module rxa_prove_read_env (
    input wire core_clk,
    input wire fifo_rst_n
);

    reg first = 1'b1;

    always @(posedge core_clk) begin
        first <= 1'b0;
    end

    always @* begin
        if (first) begin
            assume (!fifo_rst_n);
        end
    end

endmodule
