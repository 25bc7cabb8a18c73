// A lane reads only words that it holds

module rxa_prove_read_rule #(
    parameter ASSUME = 0
) (
    input wire read,
    input wire skip_next,
    input wire has_word,
    input wire has_two
);

    always @* begin
        if (ASSUME) begin
            assume (!read || has_word);
            assume (!(read && skip_next) || has_two);
        end else begin
            assert (!read || has_word);
            assert (!(read && skip_next) || has_two);
        end
    end

endmodule
