// Buffer read and beat control

module rxa_flit_read (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        flit_valid,
    input  wire        flit_beat,
    input  wire        flit_ready,
    input  wire        queue_empty,
    input  wire        queue_several,
    input  wire [4:0]  head_slot,
    input  wire [1:0]  head_link,
    input  wire [4:0]  second_slot,
    input  wire        write_enable,
    input  wire        write_row,
    input  wire [4:0]  write_slot,
    input  wire [1:0]  write_link,
    input  wire [3:0]  pending_last_row,
    input  wire [19:0] link_slot,
    input  wire [3:0]  flit_done,
    input  wire [3:0]  flit_cancel,
    output wire        read_enable,
    output wire [5:0]  read_address,
    output wire        hold,
    output wire        take_second,
    output wire        first_wanted,
    output wire [1:0]  first_beat_link,
    output reg         pop,
    output wire        row1_read,
    output wire        row1_write,
    output wire        row0_read,
    output wire        row0_follow,
    output reg         release_valid,
    output reg  [4:0]  release_slot
);

    // R0 holds the first row of one flit. Its tag tells which, and whether
    // that flit is still arriving (taken early so that its last row can
    // pass straight through).
    reg       row0_valid;
    reg       row0_early;
    reg [4:0] row0_slot;
    reg [1:0] row0_link;

    // The macro keeps its read data until the next read, so a tag tells
    // which row the read data holds.
    reg       read_valid;
    reg [4:0] read_slot;
    reg       read_row;

    reg [4:0] beat_slot;

    // decode the output state
    assign take_second = flit_valid && !flit_beat;
    assign hold = flit_valid && !flit_ready;

    // match the head flit against R0 and the read data
    wire head_in_row0 = row0_valid && row0_slot == head_slot;
    wire read_head = read_valid && read_slot == head_slot;
    wire read_head_row0 = read_head && !read_row;
    wire read_head_row1 = read_head && read_row;
    wire head_row1_written = !(pending_last_row[head_link] && link_slot[5 * head_link +: 5] == head_slot);

    // Every next value is built as if flit_ready were high, and flit_ready
    // only chooses it over the held value in the output register. Where no
    // beat starts, the output and R1 take write data that nobody reads,
    // since flit_valid falls and R1 serves only the second beat.
    wire buffer_ready = !queue_empty && head_in_row0 && read_head_row1;
    wire through_ready = queue_empty && row0_early && write_enable && write_row && write_link == row0_link;
    assign row1_read = !take_second && buffer_ready;
    assign row1_write = !take_second && !buffer_ready;
    assign first_wanted = row1_read || (row1_write && through_ready);
    assign first_beat_link = buffer_ready ? head_link : row0_link;

    // Pop the queue and free the slot from registered copies of the output's
    // advance and of the last beat's handshake, which keeps flit_ready out of
    // the queue and the slot pool. The queue shows the entries behind a pop
    // while it is pending.
    wire first_beat = !hold && first_wanted;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            pop <= 1'b0;
            release_valid <= 1'b0;
        end else begin
            pop <= first_beat;
            release_valid <= flit_valid && flit_beat && flit_ready;
        end
        release_slot <= beat_slot;
    end

    // Load R0 for the head, or let an open R0 follow the write data. R1 takes
    // the whole second beat with the first, so R0 is free once the first beat
    // has left it.
    wire row0_stale = row0_valid && !take_second && !row0_early && queue_empty;
    wire row0_open = !row0_valid || take_second || row0_stale;
    assign row0_read = !queue_empty && read_head_row0 && !head_in_row0;
    assign row0_follow = queue_empty && row0_open;
    wire row0_from_write = row0_follow && write_enable && !write_row;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            row0_valid <= 1'b0;
            row0_early <= 1'b0;
        end else if (row0_read) begin
            row0_valid <= 1'b1;
            row0_early <= 1'b0;
        end else if (row0_from_write) begin
            row0_valid <= 1'b1;
            row0_early <= 1'b1;
        end else if (row0_follow) begin
            row0_valid <= 1'b0;
            row0_early <= 1'b0;
        end else begin
            if (take_second) begin
                row0_valid <= 1'b0;
            end else if (row0_early && flit_cancel[row0_link]) begin
                row0_valid <= 1'b0;
            end
            if (row0_early && (flit_done[row0_link] || flit_cancel[row0_link])) begin
                row0_early <= 1'b0;
            end
        end
        if (row0_read) begin
            row0_slot <= head_slot;
            row0_link <= head_link;
        end else if (row0_from_write) begin
            row0_slot <= write_slot;
            row0_link <= write_link;
        end
    end

    // Reads are planned as if flit_ready were high, which keeps the port
    // input out of the macro address path. A stalled cycle may read a row
    // too early, and that row is then read again.
    reg       want_read;
    reg [4:0] want_slot;
    reg       want_row;

    always @(*) begin
        want_read = 1'b0;
        want_slot = head_slot;
        want_row = 1'b0;
        if (queue_empty) begin
            want_read = 1'b0;
        end else if (buffer_ready) begin
            // keep the head's second row while a first beat waits in the output
            want_read = queue_several && !take_second;
            want_slot = second_slot;
        end else if (head_in_row0 || read_head_row0) begin
            want_read = !read_head_row1 && head_row1_written;
            want_row = 1'b1;
        end else begin
            want_read = 1'b1;
        end
    end

    assign read_enable = want_read;
    assign read_address = {want_slot, want_row};

    // Any write to the slot makes the read data stale, because a reused
    // slot can be queued before its last row is written.
    wire write_hits_read = write_enable && write_slot == read_slot;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else if (want_read) begin
            read_valid <= 1'b1;
        end else if (write_hits_read) begin
            read_valid <= 1'b0;
        end
        if (want_read) begin
            read_slot <= want_slot;
            read_row <= want_row;
        end
        if (first_beat) begin
            beat_slot <= buffer_ready ? head_slot : row0_slot;
        end
    end

    // check the sequencing
    always @(posedge core_clk) begin
        if (rst_n) begin
            assert (!(row0_read && row0_follow));
        end
    end

endmodule
