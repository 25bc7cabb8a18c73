// Link control

module rxa_link_ctrl (
    input  wire         clk,
    input  wire         rst_n,

    // settings
    input  wire [2:0]   bifurcation,
    input  wire [2:0]   link_shape,
    input  wire [3:0]   reverse,
    input  wire         link_cfg_changed,
    input  wire [3:0]   soft_reset,
    input  wire [3:0]   soft_reset_rise,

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

    // build the link masks from the registered shape, bit 4k+q
    wire        shape_x16      = link_shape[0];
    wire        shape_x8_low   = link_shape[1];
    wire        shape_x8_high  = link_shape[2];
    wire [15:0] link_quads;
    wire [11:0] index_mask;

    assign link_quads[3:0]   = {shape_x16, shape_x16, shape_x16 | shape_x8_low, 1'b1};
    assign link_quads[7:4]   = {2'b00, ~shape_x16 & ~shape_x8_low, 1'b0};
    assign link_quads[11:8]  = {shape_x8_high, ~shape_x16, 2'b00};
    assign link_quads[15:12] = {~shape_x16 & ~shape_x8_high, 3'b000};

    assign index_mask[2:0]   = {~shape_x16 & ~shape_x8_low, ~shape_x16, 1'b1};
    assign index_mask[5:3]   = 3'b111;
    assign index_mask[8:6]   = {~shape_x8_high, 2'b11};
    assign index_mask[11:9]  = 3'b111;

    // Mask quads in reset or about to enter it. The register equals the in-reset status
    // taken a cycle late or the registered soft reset, which is safe because the soft
    // reset command leads the in-reset flag by two cycles.
    reg  [3:0]  quad_live;
    wire [15:0] lane_live = {{4{quad_live[3]}}, {4{quad_live[2]}}, {4{quad_live[1]}}, {4{quad_live[0]}}};

    always @(posedge clk) begin
        if (!rst_n) begin
            quad_live <= 4'b1111;
        end else begin
            quad_live <= ~(q2t_in_reset | soft_reset);
        end
    end

    // detect new events
    reg  [15:0] error_previous;
    wire [15:0] error_rise = q2t_error & ~error_previous & lane_live;

    // A lane times out only if it parked at 32 words or fewer and filled while waiting. A
    // lane that parks above the mark still holds the backlog of an earlier flush and would
    // otherwise time out at every park.
    reg  [15:0] parked_low;
    wire [15:0] parked_filled = q2t_parked & q2t_fill_high;

    // reduce each quad's lane flags
    wire [3:0] quad_locked;
    wire [3:0] quad_parked;
    wire [3:0] quad_fill_low;
    wire [3:0] quad_fill_high;
    wire [3:0] quad_parked_full;
    wire [3:0] quad_parked_high;
    wire [3:0] quad_error;

    genvar k;
    genvar q;

    generate
        for (q = 0; q < 4; q = q + 1) begin : quad_flags
            assign quad_locked[q]      = &q2t_lock[4 * q +: 4];
            assign quad_parked[q]      = &q2t_parked[4 * q +: 4];
            assign quad_fill_low[q]    = quad_live[q] & (|q2t_fill_low[4 * q +: 4]);
            assign quad_fill_high[q]   = quad_live[q] & (|q2t_fill_high[4 * q +: 4]);
            assign quad_parked_full[q] = quad_live[q] & (|parked_filled[4 * q +: 4]);
            assign quad_parked_high[q] = quad_live[q] & (|(parked_filled[4 * q +: 4] & parked_low[4 * q +: 4]));
            assign quad_error[q]       = |error_rise[4 * q +: 4];
        end
    endgenerate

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

    wire [3:0] up_now;
    wire [3:0] quad_ignored;
    wire [3:0] error_any;
    wire [3:0] counted_flush;
    wire [3:0] flush_now;
    wire [3:0] release_now;
    wire [3:0] released_next;
    wire [3:0] read_next;
    wire [3:0] skip_next;

    // Keep the freshness of the flags in registers next to the hold-off count, so that
    // each decision starts from a flop.
    reg  [3:0] parked_fresh;
    reg  [3:0] errors_fresh;
    reg  [3:0] hold_allowed;

    generate
        for (k = 0; k < 4; k = k + 1) begin : link

            // combine the link's quads
            wire [3:0] quads = link_quads[4 * k +: 4];

            wire all_parked    = &(quad_parked | ~quads);
            wire fill_low_any  = |(quad_fill_low & quads);
            wire fill_high_any = |(quad_fill_high & quads);
            wire parked_full   = |(quad_parked_full & quads);
            wire parked_high   = |(quad_parked_high & quads);
            wire soft_entered  = |(soft_reset_rise & quads);

            assign quad_ignored[k] = |(quads & ~quad_live);
            assign up_now[k]       = (|quads) & (&(quad_locked | ~quads)) & ~quad_ignored[k];
            assign error_any[k]    = |(quad_error & quads);

            reg  [4:0] holdoff;
            reg  [2:0] hold_recent;
            reg  [2:0] word_count;

            // check flit boundaries
            wire flit_lock_fail = st_flit_lock[k]
                                & (disagree[k] | (q2t_valid[k] & q2t_boundary[k] & (|word_count)));

            // count flushes of an up link
            wire link_fault = (error_any[k] & errors_fresh[k])
                            | (~st_flit_lock[k] & parked_fresh[k] & parked_high)
                            | flit_lock_fail
                            | soft_entered;

            assign counted_flush[k] = st_link_up[k]
                                    & ((~up_now[k] & ~quad_ignored[k]) | link_fault | link_cfg_changed);

            // Flush silently when the link goes up or down. While it is not up, a parked lane
            // that passes 32 words is flushed as well, to keep stale words out of the FIFOs
            // and avoid overflow while another lane regains lock. The terms of a counted
            // flush that a change of st_link_up already covers are left out here.
            wire idle_full = ~st_link_up[k] & ~up_now[k] & parked_fresh[k] & parked_full;

            assign flush_now[k] = (st_link_up[k] ^ up_now[k]) | (st_link_up[k] & link_fault) | idle_full | link_cfg_changed;

            // release when all lanes park
            wire release_ready = st_link_up[k] & up_now[k] & all_parked & parked_fresh[k];

            assign release_now[k]   = release_ready & ~st_flit_lock[k] & ~flush_now[k];
            assign released_next[k] = ~flush_now[k] & (st_flit_lock[k] | release_ready);

            // A hold or a release reaches the fill flags three cycles later (quad command
            // register, read pointer, flag register). Flags of those cycles are ignored to
            // hold once per drift step.
            wire hold_now = st_flit_lock[k] & fill_low_any & hold_allowed[k];

            assign read_next[k] = released_next[k] & ~hold_now;
            assign skip_next[k] = released_next[k] & fill_high_any;

            // count words within the flit
            always @(posedge clk) begin
                if (!rst_n) begin
                    holdoff         <= 5'd0;
                    parked_fresh[k] <= 1'b1;
                    errors_fresh[k] <= 1'b1;
                    hold_recent     <= 3'd0;
                    hold_allowed[k] <= 1'b1;
                    word_count      <= 3'd0;
                end else begin
                    if (flush_now[k]) begin
                        holdoff <= FLUSH_SETTLE;
                    end else if (holdoff != 5'd0) begin
                        holdoff <= holdoff - 5'd1;
                    end

                    // follow holdoff <= PARKED_FRESH and holdoff == 0 one cycle ahead
                    parked_fresh[k] <= ~flush_now[k] & (holdoff <= PARKED_FRESH + 5'd1);
                    errors_fresh[k] <= (~flush_now[k] & (holdoff <= 5'd1)) | released_next[k];

                    hold_recent     <= {hold_recent[1:0], hold_now | release_now[k]};
                    hold_allowed[k] <= ~(hold_recent[1] | hold_recent[0] | hold_now | release_now[k]);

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
                    t2q_flush[q]      <= quad_flush;
                    t2q_release[q]    <= |(links & release_now);
                    t2q_read[q]       <= |(links & read_next);
                    t2q_skip_en[q]    <= |(links & skip_next);
                end
            end

        end
    endgenerate

    // register status and events
    wire [47:0] os_type_live = q2t_os_type & {{12{quad_live[3]}}, {12{quad_live[2]}},
                                              {12{quad_live[1]}}, {12{quad_live[0]}}};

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
