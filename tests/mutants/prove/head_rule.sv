// Head of a lane FIFO while the core side runs

module rxa_prove_head_rule #(
    parameter ASSUME = 0
) (
    input wire       core_clk,
    input wire       fifo_rst_n,
    input wire       has_word,
    input wire       head_os,
    input wire       head_boundary,
    input wire [6:0] raddr
);

    reg       last_valid = 1'b0;
    reg       last_has_word;
    reg       last_os;
    reg       last_boundary;
    reg [6:0] last_raddr;

    always @(posedge core_clk) begin
        last_valid    <= fifo_rst_n;
        last_has_word <= has_word;
        last_os       <= head_os;
        last_boundary <= head_boundary;
        last_raddr    <= raddr;
    end

    // A visible head never carries both tags, and it keeps its tags until the
    // pointer moves. Both hold in every step, not only at core edges.
    wire both_tags = fifo_rst_n && has_word && head_os && head_boundary;
    wire head_kept = !(last_valid && fifo_rst_n && last_has_word && raddr == last_raddr) ||
                     (has_word && head_os == last_os && head_boundary == last_boundary);

    always @* begin
        if (ASSUME) begin
            assume (!both_tags);
            assume (head_kept);
        end else begin
            assert (!both_tags);
            assert (head_kept);
        end
    end

endmodule
