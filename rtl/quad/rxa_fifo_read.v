// Lane read pointer and state

module rxa_fifo_read (
    input  wire        core_clk,
    input  wire        fifo_rst_n,
    input  wire [6:0]  wgray_sync,
    input  wire [63:0] tag_os,
    input  wire [63:0] tag_boundary,
    input  wire        flush,
    input  wire        release_now,
    input  wire        read,
    input  wire        skip_next,
    input  wire        voted_boundary,
    output wire        ready,
    output wire        has_word,
    output wire        has_two,
    output wire        head_os,
    output wire        head_boundary,
    output wire        next_os,
    output wire        boundary_miss,
    output reg  [6:0]  raddr,
    output reg  [6:0]  rgray,
    output reg         parked,
    output reg         fill_low,
    output reg         fill_high
);

    localparam [1:0] DISCARD = 2'd0;
    localparam [1:0] PARKED  = 2'd1;
    localparam [1:0] STREAM  = 2'd2;

    localparam [6:0] FILL_LOW_WORDS  = 7'd3;
    localparam [6:0] FILL_HIGH_WORDS = 7'd32;

    reg  [1:0] state;
    reg  [1:0] state_next;
    reg  [6:0] raddr_inc;
    reg  [6:0] rgray_inc;
    wire [6:0] raddr_two;
    wire [6:0] raddr_three;
    wire [6:0] rgray_two;
    wire [6:0] rgray_three;
    wire [6:0] wbin_sync;
    wire       next_boundary;
    wire       discard;
    wire       discard_two;
    reg        leave_head;
    wire [6:0] raddr_idle;
    wire [6:0] raddr_inc_idle;
    wire [6:0] rgray_idle;
    wire [6:0] rgray_inc_idle;
    wire [6:0] raddr_read;
    wire [6:0] raddr_inc_read;
    wire [6:0] rgray_read;
    wire [6:0] rgray_inc_read;
    reg        missed;

    // Keep the fill bits as named nets. The metal-only respin rebuilds the thresholds
    // from them.
    (* keep = "true" *) wire [6:0] fill;

    // look up the head tags
    assign head_os       = tag_os[raddr[5:0]];
    assign head_boundary = tag_boundary[raddr[5:0]];
    assign next_os       = tag_os[raddr_inc[5:0]];
    assign next_boundary = tag_boundary[raddr_inc[5:0]];

    // check the words present
    assign has_word = (wgray_sync != rgray);
    assign has_two  = has_word & (wgray_sync != rgray_inc);

    // join the quad read
    assign ready = (state == STREAM) | ((state == PARKED) & release_now);

    // Discard up to two words a cycle, so that a lane flushed with a backlog drains before
    // it parks. After a flush the head goes even if it is a boundary, or a lane parked on a
    // full FIFO would stay there and time out again.
    assign discard     = (state == DISCARD) & ~flush & has_word & (~head_boundary | leave_head);
    assign discard_two = discard & has_two & ~next_boundary;

    // prepare the pointer steps
    assign raddr_two   = raddr_inc + 7'd1;
    assign raddr_three = raddr_inc + 7'd2;
    assign rgray_two   = raddr_two ^ {1'b0, raddr_two[6:1]};
    assign rgray_three = raddr_three ^ {1'b0, raddr_three[6:1]};

    assign raddr_idle     = discard_two ? raddr_two : (discard ? raddr_inc : raddr);
    assign raddr_inc_idle = discard_two ? raddr_three : (discard ? raddr_two : raddr_inc);
    assign rgray_idle     = discard_two ? rgray_two : (discard ? rgray_inc : rgray);
    assign rgray_inc_idle = discard_two ? rgray_three : (discard ? rgray_two : rgray_inc);

    assign raddr_read     = skip_next ? raddr_two : raddr_inc;
    assign raddr_inc_read = skip_next ? raddr_three : raddr_two;
    assign rgray_read     = skip_next ? rgray_two : rgray_inc;
    assign rgray_inc_read = skip_next ? rgray_three : rgray_two;

    // Let the quad read decision make the final select, because it arrives last. The paths
    // into raddr must keep the slack that the metal-only respin needs.
    always @(posedge core_clk) begin
        if (!fifo_rst_n) begin
            raddr     <= 7'd0;
            raddr_inc <= 7'd1;
            rgray     <= 7'd0;
            rgray_inc <= 7'd1;
        end else if (read) begin
            raddr     <= raddr_read;
            raddr_inc <= raddr_inc_read;
            rgray     <= rgray_read;
            rgray_inc <= rgray_inc_read;
        end else begin
            raddr     <= raddr_idle;
            raddr_inc <= raddr_inc_idle;
            rgray     <= rgray_idle;
            rgray_inc <= rgray_inc_idle;
        end
    end

    // track the lane state
    always @(*) begin
        state_next = state;
        case (state)
            DISCARD: begin
                if (has_word && head_boundary && !leave_head) begin
                    state_next = PARKED;
                end
            end
            PARKED: begin
                if (release_now) begin
                    state_next = STREAM;
                end
            end
            STREAM: begin
                state_next = STREAM;
            end
            default: begin
                state_next = DISCARD;
            end
        endcase
        if (flush) begin
            state_next = DISCARD;
        end
    end

    always @(posedge core_clk) begin
        if (!fifo_rst_n) begin
            state  <= DISCARD;
            parked <= 1'b0;
        end else begin
            state  <= state_next;
            parked <= (state_next == PARKED);
        end
    end

    // leave the head after a flush
    always @(posedge core_clk) begin
        if (!fifo_rst_n) begin
            leave_head <= 1'b0;
        end else if (flush) begin
            leave_head <= 1'b1;
        end else if (discard) begin
            leave_head <= 1'b0;
        end
    end

    // decode the write pointer
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin : g_decode
            assign wbin_sync[bit_index] = ^wgray_sync[6:bit_index];
        end
    endgenerate

    // flag the fill level
    assign fill = wbin_sync - raddr;

    always @(posedge core_clk) begin
        if (!fifo_rst_n) begin
            fill_low  <= 1'b0;
            fill_high <= 1'b0;
        end else begin
            fill_low  <= (fill <= FILL_LOW_WORDS);
            fill_high <= (fill > FILL_HIGH_WORDS);
        end
    end

    // count boundary misses in a row
    always @(posedge core_clk) begin
        if (!fifo_rst_n) begin
            missed <= 1'b0;
        end else if (flush) begin
            missed <= 1'b0;
        end else if (read && voted_boundary) begin
            missed <= ~head_boundary;
        end
    end

    assign boundary_miss = read & voted_boundary & ~head_boundary & missed;

endmodule
