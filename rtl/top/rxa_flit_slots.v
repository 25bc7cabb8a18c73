// Flit slot allocation

module rxa_flit_slots (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire [3:0]  flit_start,
    input  wire [3:0]  flit_done,
    input  wire [3:0]  flit_cancel,
    input  wire [3:0]  write_grant,
    input  wire        write_row,
    input  wire        release_valid,
    input  wire [4:0]  release_slot,
    output wire [3:0]  admit,
    output reg  [4:0]  free_slot,
    output wire [19:0] link_slot,
    output wire [19:0] done_slot
);

    // A flit is admitted against a count of unpromised slots, and gets its
    // slot only when its first row is written. Only one row is written per
    // cycle, so one lowest-free search per cycle is enough.
    reg [5:0]  available;
    reg [3:0]  available_above;
    reg [31:0] free_mask;
    reg [3:0]  owned;
    reg [4:0]  slot [0:3];

    // admit starts in link order
    wire [1:0] rank1 = {1'b0, flit_start[0]};
    wire [1:0] rank2 = rank1 + {1'b0, flit_start[1]};
    wire [1:0] rank3 = rank2 + {1'b0, flit_start[2]};
    assign admit[0] = flit_start[0] && available_above[0];
    assign admit[1] = flit_start[1] && available_above[rank1];
    assign admit[2] = flit_start[2] && available_above[rank2];
    assign admit[3] = flit_start[3] && available_above[rank3];

    // find the lowest free slot
    integer index;
    always @(*) begin
        free_slot = 5'd0;
        for (index = 31; index >= 0; index = index - 1) begin
            if (free_mask[index]) begin
                free_slot = index[4:0];
            end
        end
    end

    // count admissions and releases
    wire       row0_write = |write_grant && !write_row;
    wire [5:0] admitted = {5'd0, admit[0]} + {5'd0, admit[1]} + {5'd0, admit[2]} + {5'd0, admit[3]};
    wire [5:0] cancelled = {5'd0, flit_cancel[0]} + {5'd0, flit_cancel[1]} + {5'd0, flit_cancel[2]} + {5'd0, flit_cancel[3]};
    wire [5:0] available_kept = available - admitted + cancelled;
    wire [5:0] available_freed = available_kept + 6'd1;
    wire [3:0] above_kept = {available_kept > 6'd3, available_kept > 6'd2, available_kept > 6'd1, available_kept > 6'd0};
    wire [3:0] above_freed = {above_kept[2:0], 1'b1};

    // return slots of released and cancelled flits
    reg [31:0] returned;
    integer link;
    always @(*) begin
        returned = 32'd0;
        if (release_valid) begin
            returned[release_slot] = 1'b1;
        end
        for (link = 0; link < 4; link = link + 1) begin
            if (flit_cancel[link] && owned[link]) begin
                returned[slot[link]] = 1'b1;
            end
        end
    end

    wire [31:0] taken = row0_write ? (32'd1 << free_slot) : 32'd0;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            available <= 6'd32;
            available_above <= 4'b1111;
            free_mask <= {32{1'b1}};
        end else begin
            available <= release_valid ? available_freed : available_kept;
            available_above <= release_valid ? above_freed : above_kept;
            free_mask <= (free_mask & ~taken) | returned;
        end
    end

    // hold each link's slot
    genvar number;
    generate
        for (number = 0; number < 4; number = number + 1) begin : g_link
            wire first_row = write_grant[number] && !write_row;

            always @(posedge core_clk) begin
                if (!rst_n) begin
                    owned[number] <= 1'b0;
                end else if (flit_done[number] || flit_cancel[number]) begin
                    owned[number] <= 1'b0;
                end else if (first_row) begin
                    owned[number] <= 1'b1;
                end
                if (first_row) begin
                    slot[number] <= free_slot;
                end
            end

            assign link_slot[5 * number +: 5] = slot[number];
            assign done_slot[5 * number +: 5] = first_row ? free_slot : slot[number];
        end
    endgenerate

    // check the pool
    always @(posedge core_clk) begin
        if (rst_n) begin
            assert (!(row0_write && free_mask == 32'd0));
            assert (!(row0_write && !free_mask[free_slot]));
            assert (available <= 6'd32);
            assert ((free_mask & returned) == 32'd0);
        end
    end

endmodule
