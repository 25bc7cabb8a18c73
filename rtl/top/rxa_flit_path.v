// Flit data path

module rxa_flit_path (
    input  wire          core_clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire [2:0]    bifurcation,
    input  wire [3:0]    reverse,
    // gathered quad words, and the word controls that lead them by one cycle
    input  wire [1023:0] quad_data,
    input  wire [3:0]    word_valid,
    input  wire [11:0]   word_index,
    input  wire [3:0]    link_flush,
    input  wire          flit_ready,
    output reg  [1023:0] flit_data,
    output reg           flit_valid,
    output reg  [1:0]    flit_link,
    output reg           flit_beat,
    output reg  [2:0]    flit_cw_start,
    output reg  [2:0]    flit_cw_end,
    output reg  [3:0]    drop
);

    // Only links 0 and 2 can span several quads, so only their reversal
    // moves data here. An x4 link is reversed inside its quad.
    reg [3:0]  active_next;
    reg [1:0]  wide8_next;
    reg        wide16_next;
    reg [19:0] region_next;

    always @(*) begin
        active_next = 4'b0000;
        wide8_next = 2'b00;
        wide16_next = 1'b0;
        region_next = 20'd0;
        case (bifurcation)
            3'd0: begin
                active_next = 4'b0001;
                wide16_next = 1'b1;
                region_next = {4{reverse[0] ? 5'b10000 : 5'b01000}};
            end
            3'd1: begin
                active_next = 4'b0101;
                wide8_next = 2'b11;
                region_next = {{2{reverse[2] ? 5'b00100 : 5'b00010}}, {2{reverse[0] ? 5'b00100 : 5'b00010}}};
            end
            3'd2: begin
                active_next = 4'b1101;
                wide8_next = 2'b01;
                region_next = {5'b00001, 5'b00001, {2{reverse[0] ? 5'b00100 : 5'b00010}}};
            end
            3'd3: begin
                active_next = 4'b0111;
                wide8_next = 2'b10;
                region_next = {{2{reverse[2] ? 5'b00100 : 5'b00010}}, 5'b00001, 5'b00001};
            end
            3'd4: begin
                active_next = 4'b1111;
                region_next = {4{5'b00001}};
            end
            default: begin
                active_next = 4'b0000;
            end
        endcase
    end

    // register the link shapes
    reg [3:0]  link_active;
    reg [1:0]  link_wide8;
    reg        link_wide16;
    reg [19:0] region_select;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            link_active <= 4'b0000;
            link_wide8 <= 2'b00;
            link_wide16 <= 1'b0;
            region_select <= 20'd0;
        end else begin
            link_active <= active_next;
            link_wide8 <= wide8_next;
            link_wide16 <= wide16_next;
            region_select <= region_next;
        end
    end

    // register the crossbar at the strip centre
    wire [1023:0] link_data;

    rxa_xbar u_xbar (
        .core_clk      (core_clk),
        .region_select (region_select),
        .quad_data     (quad_data),
        .link_data     (link_data)
    );

    // stage rows per link
    // The stages decide on the word controls while the words cross the
    // crossbar register. Every signal that the data cycle needs is
    // registered at the end of the decision cycle.
    wire [3:0]    flit_start;
    wire [3:0]    flit_done;
    wire [3:0]    flit_cancel;
    wire [3:0]    admit;
    wire [3:0]    write_request;
    wire [3:0]    link_row;
    wire [3:0]    pending_last_row;
    wire [63:0]   row_source;
    wire [15:0]   row_from_main;
    wire [4095:0] row_main;
    wire [3:0]    write_grant;
    wire [3:0]    link_wide8_all = {1'b0, link_wide8[1], 1'b0, link_wide8[0]};

    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : g_stage
            rxa_stage #(
                .LINK (link)
            ) u_stage (
                .core_clk         (core_clk),
                .rst_n            (rst_n),
                .active           (link_active[link]),
                .wide8            (link_wide8_all[link]),
                .wide16           (link == 0 ? link_wide16 : 1'b0),
                .link_data        (link_data),
                .word_valid       (word_valid[link]),
                .word_index       (word_index[3 * link +: 3]),
                .link_flush       (link_flush[link]),
                .admit            (admit[link]),
                .write_grant      (write_grant[link]),
                .flit_start       (flit_start[link]),
                .flit_done        (flit_done[link]),
                .flit_cancel      (flit_cancel[link]),
                .write_request    (write_request[link]),
                .write_row        (link_row[link]),
                .pending_last_row (pending_last_row[link]),
                .row_source       (row_source[16 * link +: 16]),
                .row_from_main    (row_from_main[4 * link +: 4]),
                .row_main         (row_main[1024 * link +: 1024])
            );
        end
    endgenerate

    // grant the write port by link index
    assign write_grant[0] = write_request[0];
    assign write_grant[1] = write_request[1] && !write_request[0];
    assign write_grant[2] = write_request[2] && write_request[1:0] == 2'b00;
    assign write_grant[3] = write_request[3] && write_request[2:0] == 3'b000;

    wire       write_enable = |write_request;
    wire       write_row = |(write_grant & link_row);
    wire [1:0] write_link = {write_grant[3] || write_grant[2], write_grant[3] || write_grant[1]};

    // allocate slots
    wire [4:0]  free_slot;
    wire [19:0] link_slot;
    wire [19:0] done_slot;
    wire        release_valid;
    wire [4:0]  release_slot;

    rxa_flit_slots u_slots (
        .core_clk      (core_clk),
        .rst_n         (rst_n),
        .flit_start    (flit_start),
        .flit_done     (flit_done),
        .flit_cancel   (flit_cancel),
        .write_grant   (write_grant),
        .write_row     (write_row),
        .release_valid (release_valid),
        .release_slot  (release_slot),
        .admit         (admit),
        .free_slot     (free_slot),
        .link_slot     (link_slot),
        .done_slot     (done_slot)
    );

    // address the written row
    wire [4:0] write_slot = write_row ? (({5{write_grant[0]}} & link_slot[4:0])
                                       | ({5{write_grant[1]}} & link_slot[9:5])
                                       | ({5{write_grant[2]}} & link_slot[14:10])
                                       | ({5{write_grant[3]}} & link_slot[19:15]))
                                      : free_slot;

    // register the write and the finished flits for the data cycle
    reg        row_write_enable;
    reg        row_write_row;
    reg [4:0]  row_write_slot;
    reg [1:0]  row_write_link;
    reg [3:0]  row_done;
    reg [19:0] row_done_slot;
    reg [3:0]  row_cancel;
    reg [3:0]  row_pending_last;
    reg [19:0] row_link_slot;
    reg [3:0]  drop_early;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            row_write_enable <= 1'b0;
            row_done <= 4'b0000;
            row_cancel <= 4'b0000;
            row_pending_last <= 4'b0000;
            drop_early <= 4'b0000;
        end else begin
            row_write_enable <= write_enable;
            row_done <= flit_done;
            row_cancel <= flit_cancel;
            row_pending_last <= pending_last_row;
            drop_early <= flit_start & ~admit;
        end
        row_write_row <= write_row;
        row_write_slot <= write_slot;
        row_write_link <= write_link;
        row_done_slot <= done_slot;
        row_link_slot <= link_slot;
    end

    // Select the written row with one-hot picks registered beside each
    // macro's 64 bits: one of the four link_data quarters, or the kept
    // quarter of one link. Link 0 keeps no last quarter.
    wire [1023:0] write_data;

    genvar group;
    generate
        for (group = 0; group < 16; group = group + 1) begin : g_write
            localparam integer QUARTER = group / 4;
            localparam integer OFFSET = 64 * (group % 4);

            wire [3:0] source_next;
            wire [3:0] main_next;
            reg  [3:0] pick_source;
            reg  [3:1] pick_kept;
            wire       pick_link0;

            assign source_next[0] = |(write_grant & {row_source[48 + 4 * QUARTER], row_source[32 + 4 * QUARTER],
                                                     row_source[16 + 4 * QUARTER], row_source[4 * QUARTER]});
            assign source_next[1] = |(write_grant & {row_source[49 + 4 * QUARTER], row_source[33 + 4 * QUARTER],
                                                     row_source[17 + 4 * QUARTER], row_source[1 + 4 * QUARTER]});
            assign source_next[2] = |(write_grant & {row_source[50 + 4 * QUARTER], row_source[34 + 4 * QUARTER],
                                                     row_source[18 + 4 * QUARTER], row_source[2 + 4 * QUARTER]});
            assign source_next[3] = |(write_grant & {row_source[51 + 4 * QUARTER], row_source[35 + 4 * QUARTER],
                                                     row_source[19 + 4 * QUARTER], row_source[3 + 4 * QUARTER]});
            assign main_next = write_grant & {row_from_main[12 + QUARTER], row_from_main[8 + QUARTER],
                                              row_from_main[4 + QUARTER], row_from_main[QUARTER]};

            always @(posedge core_clk) begin
                if (!rst_n) begin
                    pick_source <= 4'b0000;
                    pick_kept <= 3'b000;
                end else begin
                    pick_source <= source_next;
                    pick_kept <= main_next[3:1];
                end
            end

            if (QUARTER < 3) begin : g_link0_kept
                reg pick;

                always @(posedge core_clk) begin
                    if (!rst_n) begin
                        pick <= 1'b0;
                    end else begin
                        pick <= main_next[0];
                    end
                end

                assign pick_link0 = pick;
            end else begin : g_link0_direct
                assign pick_link0 = 1'b0;
            end

            wire [3:0] pick_main = {pick_kept, pick_link0};

            assign write_data[64 * group +: 64] = ({64{pick_source[0]}} & link_data[OFFSET +: 64])
                                                | ({64{pick_source[1]}} & link_data[256 + OFFSET +: 64])
                                                | ({64{pick_source[2]}} & link_data[512 + OFFSET +: 64])
                                                | ({64{pick_source[3]}} & link_data[768 + OFFSET +: 64])
                                                | ({64{pick_main[0]}} & row_main[64 * group +: 64])
                                                | ({64{pick_main[1]}} & row_main[1024 + 64 * group +: 64])
                                                | ({64{pick_main[2]}} & row_main[2048 + 64 * group +: 64])
                                                | ({64{pick_main[3]}} & row_main[3072 + 64 * group +: 64]);
        end
    endgenerate

    // queue finished flits
    wire       queue_empty;
    wire       queue_several;
    wire [4:0] head_slot;
    wire [1:0] head_link;
    wire [4:0] second_slot;
    wire       pop;

    rxa_flit_queue u_queue (
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .push        (row_done),
        .push_slot   (row_done_slot),
        .pop         (pop),
        .empty       (queue_empty),
        .several     (queue_several),
        .head_slot   (head_slot),
        .head_link   (head_link),
        .second_slot (second_slot)
    );

    // sequence reads and beats
    wire       read_enable;
    wire [5:0] read_address;
    wire       hold;
    wire       take_second;
    wire       first_wanted;
    wire [1:0] first_beat_link;
    wire       row1_read;
    wire       row1_write;
    wire       row0_read;
    wire       row0_follow;

    rxa_flit_read u_read (
        .core_clk         (core_clk),
        .rst_n            (rst_n),
        .flit_valid       (flit_valid),
        .flit_beat        (flit_beat),
        .flit_ready       (flit_ready),
        .queue_empty      (queue_empty),
        .queue_several    (queue_several),
        .head_slot        (head_slot),
        .head_link        (head_link),
        .second_slot      (second_slot),
        .write_enable     (row_write_enable),
        .write_row        (row_write_row),
        .write_slot       (row_write_slot),
        .write_link       (row_write_link),
        .pending_last_row (row_pending_last),
        .link_slot        (row_link_slot),
        .flit_done        (row_done),
        .flit_cancel      (row_cancel),
        .read_enable      (read_enable),
        .read_address     (read_address),
        .hold             (hold),
        .take_second      (take_second),
        .first_wanted     (first_wanted),
        .first_beat_link  (first_beat_link),
        .pop              (pop),
        .row1_read        (row1_read),
        .row1_write       (row1_write),
        .row0_read        (row0_read),
        .row0_follow      (row0_follow),
        .release_valid    (release_valid),
        .release_slot     (release_slot)
    );

    // store rows
    wire [1023:0] read_data;

    rxa_buffer u_buffer (
        .core_clk      (core_clk),
        .scan_en       (scan_en),
        .write_enable  (row_write_enable),
        .write_address ({row_write_slot, row_write_row}),
        .write_data    (write_data),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    // build the beats
    wire [1023:0] beat_next;

    rxa_reassembly u_reassembly (
        .core_clk        (core_clk),
        .read_data       (read_data),
        .write_data      (write_data),
        .flit_data       (flit_data),
        .hold            (hold),
        .take_second     (take_second),
        .row1_read       (row1_read),
        .row1_write      (row1_write),
        .row0_read       (row0_read),
        .row0_follow     (row0_follow),
        .beat_next       (beat_next)
    );

    // register the output
    always @(posedge core_clk) begin
        flit_data <= beat_next;
        if (!rst_n) begin
            flit_valid <= 1'b0;
            flit_beat <= 1'b0;
            flit_link <= 2'd0;
            flit_cw_start <= 3'b011;
            flit_cw_end <= 3'b001;
            drop <= 4'b0000;
        end else begin
            flit_valid <= hold || take_second || first_wanted;
            if (!hold && take_second) begin
                flit_beat <= 1'b1;
                flit_cw_start <= 3'b100;
                flit_cw_end <= 3'b110;
            end else if (!hold && first_wanted) begin
                flit_beat <= 1'b0;
                flit_cw_start <= 3'b011;
                flit_cw_end <= 3'b001;
                flit_link <= first_beat_link;
            end
            drop <= drop_early;
        end
    end

endmodule
