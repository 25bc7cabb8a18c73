// Saturating event counter

module rxa_cfg_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        increment,
    output reg  [15:0] count
);

    // A clear wins over an event in the same cycle, which is then lost.
    always @(posedge clk) begin
        if (!rst_n || clear) begin
            count <= 16'd0;
        end else if (increment && !(&count)) begin
            count <= count + 16'd1;
        end
    end

endmodule
