// Finished flit queue

module rxa_flit_queue (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire [3:0]  push,
    input  wire [19:0] push_slot,
    input  wire        pop,
    output wire        empty,
    output wire        several,
    output wire [4:0]  head_slot,
    output wire [1:0]  head_link,
    output wire [4:0]  second_slot
);

    // Entries shift toward the head, so the first three are plain registers.
    // Up to four flits finish in one cycle and enter in link order.
    reg [6:0] entry [0:31];
    reg [5:0] count;

    // place each push after the queued flits
    wire [5:0] place0 = count;
    wire [5:0] place1 = place0 + {5'd0, push[0]};
    wire [5:0] place2 = place1 + {5'd0, push[1]};
    wire [5:0] place3 = place2 + {5'd0, push[2]};
    wire [5:0] place [0:3];
    assign place[0] = place0;
    assign place[1] = place1;
    assign place[2] = place2;
    assign place[3] = place3;
    wire [5:0] pushed = {5'd0, push[0]} + {5'd0, push[1]} + {5'd0, push[2]} + {5'd0, push[3]};
    wire [5:0] count_more = count + pushed;
    wire [5:0] count_less = count_more - 6'd1;

    // pushed entries
    wire [6:0] incoming [0:3];
    assign incoming[0] = {2'd0, push_slot[4:0]};
    assign incoming[1] = {2'd1, push_slot[9:5]};
    assign incoming[2] = {2'd2, push_slot[14:10]};
    assign incoming[3] = {2'd3, push_slot[19:15]};

    // The pop is registered, one cycle after the head left for the output.
    // Until its edge the outputs already show the entries behind the head.
    genvar position;
    generate
        for (position = 0; position < 32; position = position + 1) begin : g_entry
            reg  [6:0] stay;
            reg  [6:0] moved;
            wire [6:0] behind;
            integer    link;

            if (position < 31) begin : g_behind
                assign behind = entry[position + 1];
            end else begin : g_end
                assign behind = entry[position];
            end

            always @(*) begin
                stay = entry[position];
                moved = behind;
                for (link = 3; link >= 0; link = link - 1) begin
                    if (push[link] && place[link] == position) begin
                        stay = incoming[link];
                    end
                    if (push[link] && place[link] == position + 1) begin
                        moved = incoming[link];
                    end
                end
            end

            always @(posedge core_clk) begin
                entry[position] <= pop ? moved : stay;
            end
        end
    endgenerate

    always @(posedge core_clk) begin
        if (!rst_n) begin
            count <= 6'd0;
        end else begin
            count <= pop ? count_less : count_more;
        end
    end

    assign empty = pop ? count == 6'd1 : count == 6'd0;
    assign several = pop ? count > 6'd2 : count > 6'd1;
    assign head_slot = pop ? entry[1][4:0] : entry[0][4:0];
    assign head_link = pop ? entry[1][6:5] : entry[0][6:5];
    assign second_slot = pop ? entry[2][4:0] : entry[1][4:0];

    // check the depth
    always @(posedge core_clk) begin
        if (rst_n) begin
            assert ((pop ? count_less : count_more) <= 6'd32);
            assert (!(pop && count == 6'd0));
        end
    end

endmodule
