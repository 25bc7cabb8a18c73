// Register pairs of the real and the mutated read side

module rxa_prove_read_lemmas (
    input wire [1:0]  settled,
    input wire        fifo_rst_n,
    input wire [4:0]  real_commands,
    input wire [4:0]  shadow_commands,
    input wire [3:0]  real_flags,
    input wire [3:0]  shadow_flags,
    input wire [7:0]  real_state,
    input wire [7:0]  shadow_state,
    input wire [27:0] real_raddr,
    input wire [27:0] shadow_raddr,
    input wire [27:0] real_raddr_inc,
    input wire [27:0] shadow_raddr_inc,
    input wire [27:0] real_rgray_inc,
    input wire [27:0] shadow_rgray_inc,
    input wire [3:0]  real_leave_head,
    input wire [3:0]  shadow_leave_head,
    input wire [3:0]  real_missed,
    input wire [3:0]  shadow_missed,
    input wire [3:0]  has_word,
    input wire [3:0]  head_boundary
);

    localparam [1:0] PARKED = 2'd1;
    localparam [1:0] STREAM = 2'd2;

    // After a flush every lane discards or waits on a boundary that it holds.
    // A pending reset clears both copies at the next edge.
    reg waiting;
    integer lane;

    always @* begin
        waiting = 1'b1;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if ((real_state[2*lane +: 2] == PARKED || real_state[2*lane +: 2] == STREAM) &&
                !(has_word[lane] && head_boundary[lane])) begin
                waiting = 1'b0;
            end
        end
    end

    always @* begin
        if (settled != 2'd0) begin
            assert (real_commands == shadow_commands);
            assert (real_flags == shadow_flags);
            assert (real_state == shadow_state);
            assert (real_raddr == shadow_raddr);
            assert (real_raddr_inc == shadow_raddr_inc);
            assert (real_rgray_inc == shadow_rgray_inc);
            assert (real_leave_head == shadow_leave_head);
            for (lane = 0; lane < 4; lane = lane + 1) begin
                assert (real_missed[lane] == shadow_missed[lane] || (!real_missed[lane] && (waiting || !fifo_rst_n)));
            end
        end
    end

endmodule
