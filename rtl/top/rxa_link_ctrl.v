// Link control

module rxa_link_ctrl (
    input  wire         clk,
    input  wire         rst_n,

    // settings
    input  wire [2:0]   bifurcation,
    input  wire [3:0]   reverse,
    input  wire [3:0]   soft_reset,

    // quad flags
    input  wire [3:0]   q2t_valid,
    input  wire [3:0]   q2t_skip,
    input  wire [3:0]   q2t_boundary,
    input  wire [15:0]  q2t_parked,
    input  wire [15:0]  q2t_fill_low,
    input  wire [15:0]  q2t_fill_high,
    input  wire [15:0]  q2t_error,
    input  wire [15:0]  q2t_lock,
    input  wire [47:0]  q2t_os_type,
    input  wire [3:0]   q2t_in_reset,

    // quad commands
    output reg  [3:0]   t2q_soft_reset,
    output reg  [3:0]   t2q_reverse,
    output reg  [3:0]   t2q_flush,
    output reg  [3:0]   t2q_release,
    output reg  [3:0]   t2q_read,
    output reg  [3:0]   t2q_skip_en,

    // flit path
    output reg  [2:0]   path_bifurcation,
    output reg  [3:0]   path_reverse,
    output reg  [3:0]   word_valid,
    output reg  [11:0]  word_index,
    output reg  [3:0]   link_flush,
    input  wire [3:0]   drop,

    // status and events
    output reg  [15:0]  st_lane_lock,
    output reg  [47:0]  st_os_type,
    output reg  [3:0]   st_link_up,
    output reg  [3:0]   st_flit_lock,
    output reg  [3:0]   st_flush,
    output reg  [3:0]   st_drop,
    output reg  [3:0]   st_in_reset,
    output reg  [3:0]   error_event,
    // held for the respin's sticky flag
    (* keep *)
    output reg  [3:0]   flit_lock_lost
);

    // After a flush, parked flags are ignored for three cycles because the quads clear them
    // two cycles after the command, together with the word of the last read. Lane errors of
    // a link that is not streaming are ignored for 24 cycles, because overflow reports cross
    // a handshake from the receive clock and trail the flush by up to about 20 cycles.
    localparam [4:0] FLUSH_SETTLE = 5'd24;
    localparam [4:0] PARKED_FRESH = 5'd21;

    // decode link quads, bit 4k+q
    reg [15:0] link_quads;
    reg [11:0] index_mask;

    always @(*) begin
        case (bifurcation)
            3'd1: begin
                link_quads = 16'h0C03;
                index_mask = 12'o7373;
            end
            3'd2: begin
                link_quads = 16'h8403;
                index_mask = 12'o7773;
            end
            3'd3: begin
                link_quads = 16'h0C21;
                index_mask = 12'o7377;
            end
            3'd4: begin
                link_quads = 16'h8421;
                index_mask = 12'o7777;
            end
            default: begin
                link_quads = 16'h000F;
                index_mask = 12'o7771;
            end
        endcase
    end

    // Mask quads in reset or about to enter it. The in-reset flag is taken from its register
    // a cycle late, which is safe because the soft reset command leads it by two cycles.
    wire [3:0]  quad_ignore = st_in_reset | t2q_soft_reset;
    wire [15:0] lane_live = ~{{4{quad_ignore[3]}}, {4{quad_ignore[2]}}, {4{quad_ignore[1]}}, {4{quad_ignore[0]}}};

    // detect new events
    reg  [15:0] error_previous;
    wire [15:0] error_rise = q2t_error & ~error_previous & lane_live;
    wire [3:0]  soft_rise = soft_reset & ~t2q_soft_reset;
    wire        config_change = (bifurcation != path_bifurcation) | (reverse != path_reverse);

    // compare the quads' word flags
    wire [2:0] quad0_flags = {q2t_valid[0], q2t_skip[0], q2t_boundary[0]};
    wire [2:0] quad1_flags = {q2t_valid[1], q2t_skip[1], q2t_boundary[1]};
    wire [2:0] quad2_flags = {q2t_valid[2], q2t_skip[2], q2t_boundary[2]};
    wire [2:0] quad3_flags = {q2t_valid[3], q2t_skip[3], q2t_boundary[3]};

    wire [3:0] disagree;

    assign disagree[0] = (link_quads[1] & (quad1_flags != quad0_flags))
                       | (link_quads[2] & (quad2_flags != quad0_flags))
                       | (link_quads[3] & (quad3_flags != quad0_flags));
    assign disagree[1] = 1'b0;
    assign disagree[2] = link_quads[11] & (quad3_flags != quad2_flags);
    assign disagree[3] = 1'b0;

    // A lane times out only if it parked at 32 words or fewer and filled while waiting. A
    // lane that parks above the mark still holds the backlog of an earlier flush and would
    // otherwise time out at every park.
    reg  [15:0] parked_low;

    wire [3:0] up_now;
    wire [3:0] quad_ignored;
    wire [3:0] parked_fresh;
    wire [3:0] fill_high_any;
    wire [3:0] error_any;
    wire [3:0] counted_flush;
    wire [3:0] flush_now;
    wire [3:0] release_now;
    wire [3:0] released_next;
    wire [3:0] hold_now;
    wire [3:0] read_next;
    wire [3:0] skip_next;

    genvar k;
    genvar q;

    generate
        for (k = 0; k < 4; k = k + 1) begin : link

            // reduce lane flags
            wire [3:0]  quads = link_quads[4 * k +: 4];
            wire [15:0] lanes = {{4{quads[3]}}, {4{quads[2]}}, {4{quads[1]}}, {4{quads[0]}}};

            wire all_parked   = &(q2t_parked | ~lanes);
            wire fill_low_any = |(q2t_fill_low & lanes & lane_live);
            wire parked_full  = |(q2t_parked & q2t_fill_high & lanes & lane_live);
            wire parked_high  = |(q2t_parked & q2t_fill_high & parked_low & lanes & lane_live);
            wire soft_entered = |(quads & soft_rise);

            assign quad_ignored[k]  = |(quads & quad_ignore);
            assign up_now[k]        = (|quads) & (&(q2t_lock | ~lanes)) & ~quad_ignored[k];
            assign fill_high_any[k] = |(q2t_fill_high & lanes & lane_live);
            assign error_any[k]     = |(error_rise & lanes);

            reg  [4:0] holdoff;
            reg  [2:0] hold_recent;
            reg  [2:0] word_count;

            assign parked_fresh[k] = (holdoff <= PARKED_FRESH);
            wire   errors_fresh    = (holdoff == 5'd0) | st_flit_lock[k];

            // check flit boundaries
            wire flit_lock_fail = st_flit_lock[k]
                                & (disagree[k] | (q2t_valid[k] & q2t_boundary[k] & (|word_count)));

            // count flushes of an up link
            assign counted_flush[k] = st_link_up[k]
                                    & ((~up_now[k] & ~quad_ignored[k])
                                       | (error_any[k] & errors_fresh)
                                       | (~st_flit_lock[k] & parked_fresh[k] & parked_high)
                                       | flit_lock_fail
                                       | soft_entered
                                       | config_change);

            // Flush silently when the link goes up or down. While it is not up, a parked lane
            // that passes 32 words is flushed as well, to keep stale words out of the FIFOs
            // and avoid overflow while another lane regains lock.
            wire   idle_full        = ~st_link_up[k] & ~up_now[k] & parked_fresh[k] & parked_full;

            assign flush_now[k]     = counted_flush[k] | (st_link_up[k] ^ up_now[k]) | idle_full | config_change;

            // release when all lanes park
            assign release_now[k]   = st_link_up[k] & up_now[k] & ~st_flit_lock[k] & all_parked
                                    & parked_fresh[k] & ~flush_now[k];
            assign released_next[k] = ~flush_now[k] & (st_flit_lock[k] | release_now[k]);

            // A hold or a release reaches the fill flags three cycles later (quad command
            // register, read pointer, flag register). Flags of those cycles are ignored to
            // hold once per drift step.
            assign hold_now[k]      = st_flit_lock[k] & fill_low_any & ~(|hold_recent);
            assign read_next[k]     = released_next[k] & ~hold_now[k];
            assign skip_next[k]     = released_next[k] & fill_high_any[k];

            // count words within the flit
            always @(posedge clk) begin
                if (!rst_n) begin
                    holdoff     <= 5'd0;
                    hold_recent <= 3'd0;
                    word_count  <= 3'd0;
                end else begin
                    if (flush_now[k]) begin
                        holdoff <= FLUSH_SETTLE;
                    end else if (holdoff != 5'd0) begin
                        holdoff <= holdoff - 5'd1;
                    end

                    hold_recent <= {hold_recent[1:0], hold_now[k] | release_now[k]};

                    if (!released_next[k]) begin
                        word_count <= 3'd0;
                    end else if (q2t_valid[k]) begin
                        word_count <= (word_count + 3'd1) & index_mask[3 * k +: 3];
                    end
                end
            end

            // index words for the flit path
            always @(posedge clk) begin
                if (!rst_n) begin
                    word_index[3 * k +: 3] <= 3'd0;
                end else begin
                    word_index[3 * k +: 3] <= word_count;
                end
            end

        end
    endgenerate

    // register link state
    always @(posedge clk) begin
        if (!rst_n) begin
            st_link_up       <= 4'd0;
            st_flit_lock     <= 4'd0;
            st_flush         <= 4'd0;
            flit_lock_lost   <= 4'd0;
            path_bifurcation <= 3'd0;
            path_reverse     <= 4'd0;
            word_valid       <= 4'd0;
            link_flush       <= 4'd0;
        end else begin
            st_link_up       <= up_now;
            st_flit_lock     <= released_next;
            st_flush         <= counted_flush;
            flit_lock_lost   <= st_flit_lock & ~released_next;
            path_bifurcation <= bifurcation;
            path_reverse     <= reverse;
            word_valid       <= st_flit_lock & q2t_valid & ~flush_now;
            link_flush       <= flush_now;
        end
    end

    // send each quad its commands
    generate
        for (q = 0; q < 4; q = q + 1) begin : quad

            wire [3:0] links = {link_quads[12 + q], link_quads[8 + q], link_quads[4 + q], link_quads[q]};

            // note lanes parked low
            wire       quad_flush   = |(links & flush_now);
            wire       quad_fresh   = |(links & parked_fresh);

            always @(posedge clk) begin
                if (!rst_n) begin
                    parked_low[4 * q +: 4] <= 4'd0;
                end else begin
                    parked_low[4 * q +: 4] <= q2t_parked[4 * q +: 4] & {4{~quad_flush}}
                                            & (parked_low[4 * q +: 4] | ({4{quad_fresh}} & ~q2t_fill_high[4 * q +: 4]));
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    t2q_soft_reset[q] <= 1'b0;
                    t2q_reverse[q]    <= 1'b0;
                    t2q_flush[q]      <= 1'b0;
                    t2q_release[q]    <= 1'b0;
                    t2q_read[q]       <= 1'b0;
                    t2q_skip_en[q]    <= 1'b0;
                end else begin
                    t2q_soft_reset[q] <= soft_reset[q];
                    t2q_reverse[q]    <= |(links & reverse);
                    t2q_flush[q]      <= |(links & flush_now);
                    t2q_release[q]    <= |(links & release_now);
                    t2q_read[q]       <= |(links & read_next);
                    t2q_skip_en[q]    <= |(links & skip_next);
                end
            end

        end
    endgenerate

    // register status and events
    wire [47:0] os_type_live = q2t_os_type & {{12{~quad_ignore[3]}}, {12{~quad_ignore[2]}},
                                              {12{~quad_ignore[1]}}, {12{~quad_ignore[0]}}};

    always @(posedge clk) begin
        if (!rst_n) begin
            error_previous <= 16'd0;
            st_lane_lock   <= 16'd0;
            st_os_type     <= 48'd0;
            st_drop        <= 4'd0;
            st_in_reset    <= 4'd0;
            error_event    <= 4'd0;
        end else begin
            error_previous <= q2t_error;
            st_lane_lock   <= q2t_lock & lane_live;
            st_os_type     <= os_type_live;
            st_drop        <= drop;
            st_in_reset    <= q2t_in_reset;
            error_event    <= error_any;
        end
    end

endmodule
