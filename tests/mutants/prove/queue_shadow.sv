// Mutated flit queue and its reader beside the real pair

module rxa_prove_queue_shadow (
    input wire        core_clk,
    input wire        rst_n,
    input wire        scan_en,
    input wire        flit_valid,
    input wire        flit_beat,
    input wire        flit_ready,
    input wire [3:0]  row_done,
    input wire [19:0] row_done_slot,
    input wire [3:0]  row_cancel,
    input wire        row_write_enable,
    input wire        row_write_row,
    input wire [4:0]  row_write_slot,
    input wire [1:0]  row_write_link,
    input wire [3:0]  row_pending_last,
    input wire [19:0] row_link_slot,
    input wire        read_enable,
    input wire [5:0]  read_address,
    input wire        hold,
    input wire        take_second,
    input wire        first_wanted,
    input wire [1:0]  first_beat_link,
    input wire        pop,
    input wire        row1_read,
    input wire        row1_write,
    input wire        row0_read,
    input wire        row0_follow,
    input wire        release_valid,
    input wire [4:0]  release_slot
);

    wire       shadow_empty;
    wire       shadow_several;
    wire [4:0] shadow_head_slot;
    wire [1:0] shadow_head_link;
    wire [4:0] shadow_second_slot;
    wire       shadow_read_enable;
    wire [5:0] shadow_read_address;
    wire       shadow_hold;
    wire       shadow_take_second;
    wire       shadow_first_wanted;
    wire [1:0] shadow_first_beat_link;
    wire       shadow_pop;
    wire       shadow_row1_read;
    wire       shadow_row1_write;
    wire       shadow_row0_read;
    wire       shadow_row0_follow;
    wire       shadow_release_valid;
    wire [4:0] shadow_release_slot;

    mut_rxa_flit_queue u_queue (
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .push        (row_done),
        .push_slot   (row_done_slot),
        .pop         (shadow_pop),
        .empty       (shadow_empty),
        .several     (shadow_several),
        .head_slot   (shadow_head_slot),
        .head_link   (shadow_head_link),
        .second_slot (shadow_second_slot)
    );

    mut_rxa_flit_read u_read (
        .core_clk         (core_clk),
        .rst_n            (rst_n),
        .flit_valid       (flit_valid),
        .flit_beat        (flit_beat),
        .flit_ready       (flit_ready),
        .queue_empty      (shadow_empty),
        .queue_several    (shadow_several),
        .head_slot        (shadow_head_slot),
        .head_link        (shadow_head_link),
        .second_slot      (shadow_second_slot),
        .write_enable     (row_write_enable),
        .write_row        (row_write_row),
        .write_slot       (row_write_slot),
        .write_link       (row_write_link),
        .pending_last_row (row_pending_last),
        .link_slot        (row_link_slot),
        .flit_done        (row_done),
        .flit_cancel      (row_cancel),
        .read_enable      (shadow_read_enable),
        .read_address     (shadow_read_address),
        .hold             (shadow_hold),
        .take_second      (shadow_take_second),
        .first_wanted     (shadow_first_wanted),
        .first_beat_link  (shadow_first_beat_link),
        .pop              (shadow_pop),
        .row1_read        (shadow_row1_read),
        .row1_write       (shadow_row1_write),
        .row0_read        (shadow_row0_read),
        .row0_follow      (shadow_row0_follow),
        .release_valid    (shadow_release_valid),
        .release_slot     (shadow_release_slot)
    );

    // Start from a reset with scan off. The lemmas let the shadow power up
    // in the real pair's state, as a mutated block would.
    reg first = 1'b1;

    always @(posedge core_clk) begin
        first <= 1'b0;
    end

    always @* begin
        assume (!scan_en);
        if (first) begin
            assume (!rst_n);
        end
    end

    // compare the pair's outputs from the first core edge
    always @* begin
        if (!first) begin
            assert (shadow_read_enable == read_enable);
            assert (shadow_read_address == read_address);
            assert (shadow_hold == hold);
            assert (shadow_take_second == take_second);
            assert (shadow_first_wanted == first_wanted);
            assert (shadow_first_beat_link == first_beat_link);
            assert (shadow_pop == pop);
            assert (shadow_row1_read == row1_read);
            assert (shadow_row1_write == row1_write);
            assert (shadow_row0_read == row0_read);
            assert (shadow_row0_follow == row0_follow);
            assert (shadow_release_valid == release_valid);
            assert (shadow_release_slot == release_slot);
        end
    end

endmodule
