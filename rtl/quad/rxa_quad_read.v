// Quad read control and byte gather

module rxa_quad_read (
    input  wire         core_clk,
    input  wire         fifo_rst_n,
    input  wire         t2q_reverse,
    input  wire         t2q_flush,
    input  wire         t2q_release,
    input  wire         t2q_read,
    input  wire         t2q_skip_en,
    input  wire [27:0]  wgray_sync,
    input  wire [255:0] tag_os,
    input  wire [255:0] tag_boundary,
    input  wire [255:0] rd_data,
    input  wire [3:0]   overflow,
    output wire         rd_en,
    output wire [23:0]  raddr,
    output wire [27:0]  rgray,
    output reg  [255:0] q2t_data,
    output reg          q2t_valid,
    output reg          q2t_skip,
    output reg          q2t_boundary,
    output wire [3:0]   q2t_parked,
    output wire [3:0]   q2t_fill_low,
    output wire [3:0]   q2t_fill_high,
    output reg  [3:0]   q2t_error
);

    reg         reverse_q;
    reg         flush_q;
    reg         read_q;
    reg         skip_en_q;

    // Keep the registered release as a named net. The metal-only respin gates the early
    // removal with it.
    (* keep = "true" *) reg release_q;

    wire [3:0]  ready;
    wire [3:0]  has_word;
    wire [3:0]  has_two;
    wire [3:0]  head_os;
    wire [3:0]  head_boundary;
    wire [3:0]  next_os;
    wire [3:0]  boundary_miss;
    wire [3:0]  enough;
    wire [3:0]  underflow;
    wire        read_cmd;
    wire        read_go;
    wire        voted_os;
    wire        voted_boundary;
    wire        voted_next_os;
    wire        skip_next;

    reg [255:0] gathered;

    // register the commands
    always @(posedge core_clk) begin
        if (!fifo_rst_n) begin
            reverse_q <= 1'b0;
            flush_q   <= 1'b0;
            release_q <= 1'b0;
            read_q    <= 1'b0;
            skip_en_q <= 1'b0;
        end else begin
            reverse_q <= t2q_reverse;
            flush_q   <= t2q_flush;
            release_q <= t2q_release;
            read_q    <= t2q_read;
            skip_en_q <= t2q_skip_en;
        end
    end

    // run the lane read sides
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire [6:0] lane_raddr;

            rxa_fifo_read u_read (
                .core_clk       (core_clk),
                .fifo_rst_n     (fifo_rst_n),
                .wgray_sync     (wgray_sync[7*lane +: 7]),
                .tag_os         (tag_os[64*lane +: 64]),
                .tag_boundary   (tag_boundary[64*lane +: 64]),
                .flush          (flush_q),
                .release_now    (release_q),
                .read           (read_go),
                .skip_next      (skip_next),
                .voted_boundary (voted_boundary),
                .ready          (ready[lane]),
                .has_word       (has_word[lane]),
                .has_two        (has_two[lane]),
                .head_os        (head_os[lane]),
                .head_boundary  (head_boundary[lane]),
                .next_os        (next_os[lane]),
                .boundary_miss  (boundary_miss[lane]),
                .raddr          (lane_raddr),
                .rgray          (rgray[7*lane +: 7]),
                .parked         (q2t_parked[lane]),
                .fill_low       (q2t_fill_low[lane]),
                .fill_high      (q2t_fill_high[lane])
            );

            assign raddr[6*lane +: 6] = lane_raddr[5:0];

            // need two words while skip is enabled
            assign enough[lane] = has_word[lane] & (~skip_en_q | has_two[lane]);
        end
    endgenerate

    // decide the quad read
    assign read_cmd  = read_q & ~flush_q & (&ready);
    assign underflow = {4{read_cmd}} & ~enough;
    assign read_go   = read_cmd & (&enough);

    // Clock the macros on the command alone, because the word check comes too late for the
    // clock gates. A read that underflows only reloads the macro output, which is not valid.
    assign rd_en = read_cmd;

    // vote three of four
    assign voted_os       = vote(head_os);
    assign voted_boundary = vote(head_boundary);
    assign voted_next_os  = vote(next_os);

    // Drop a voted ordered-set word behind the head in the same read. Every lane of the link
    // sees the same vote, command and skip enable and drops the same word on the same edge.
    assign skip_next = skip_en_q & voted_next_os;

    // gather lane k's byte i into byte 4i + k
    integer byte_index;
    integer lane_index;
    always @(*) begin
        for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1) begin
            for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin
                if (reverse_q) begin
                    gathered[8*(4*byte_index+lane_index) +: 8] = rd_data[64*(3-lane_index) + 8*byte_index +: 8];
                end else begin
                    gathered[8*(4*byte_index+lane_index) +: 8] = rd_data[64*lane_index + 8*byte_index +: 8];
                end
            end
        end
    end

    // Load the edge register every cycle. The macro output holds between reads, and
    // q2t_valid qualifies it.
    always @(posedge core_clk) begin
        q2t_data <= gathered;
    end

    // Register the word flags straight from the read decision, a cycle ahead of the
    // gathered word, so that the top can decode them before the word arrives.
    always @(posedge core_clk) begin
        if (!fifo_rst_n) begin
            q2t_valid    <= 1'b0;
            q2t_skip     <= 1'b0;
            q2t_boundary <= 1'b0;
            q2t_error    <= 4'd0;
        end else begin
            q2t_valid    <= read_go & ~voted_os;
            q2t_skip     <= read_go & voted_os;
            q2t_boundary <= read_go & ~voted_os & voted_boundary;
            q2t_error    <= underflow | overflow | boundary_miss;
        end
    end

    // count three of four
    function vote;
        input [3:0] tags;
        begin
            vote = (tags[0] & tags[1] & tags[2]) | (tags[0] & tags[1] & tags[3]) | (tags[0] & tags[2] & tags[3]) | (tags[1] & tags[2] & tags[3]);
        end
    endfunction

endmodule
