// Register pairs of the real and the mutated queue and reader

module rxa_prove_queue_lemmas #(
    parameter WIDTH = 1
) (
    input wire             first,
    input wire             flit_valid,
    input wire             flit_beat,
    input wire             pop,
    input wire [WIDTH-1:0] real_state,
    input wire [WIDTH-1:0] shadow_state,
    input wire             read_valid,
    input wire [5:0]       real_read_row,
    input wire [5:0]       shadow_read_row
);

    always @* begin
        if (first) begin
            assume (shadow_state == real_state);
            assume (shadow_read_row == real_read_row);
        end
        assert (shadow_state == real_state);

        // A read planned in the power-up state can tag the read data apart,
        // but only while the tag is not valid.
        if (read_valid) begin
            assert (shadow_read_row == real_read_row);
        end

        // the registered pop falls in the cycle of the second beat
        if (!first) begin
            assert (!pop || (flit_valid && !flit_beat));
        end
    end

endmodule
