// Codeword-order reassembly

module rxa_reassembly (
    input  wire          core_clk,
    input  wire [1023:0] read_data,
    input  wire [1023:0] write_data,
    input  wire [1023:0] flit_data,
    input  wire          hold,
    input  wire          take_second,
    input  wire          row1_read,
    input  wire          row1_write,
    input  wire          row0_read,
    input  wire          row0_follow,
    output wire [1023:0] beat_next
);

    // flit byte at a codeword-order position
    function integer codeword_byte;
        input integer position;
        begin
            if (position < 86) begin
                codeword_byte = 3 * position;
            end else if (position < 171) begin
                codeword_byte = 3 * (position - 86) + 1;
            end else begin
                codeword_byte = 3 * (position - 171) + 2;
            end
        end
    endfunction

    reg [1023:0] row0;

    // load R0
    wire [1023:0] row0_next = ({1024{row0_read}} & read_data)
                            | ({1024{row0_follow}} & write_data)
                            | ({1024{!row0_read && !row0_follow}} & row0);

    always @(posedge core_clk) begin
        row0 <= row0_next;
    end

    // Each output byte takes one fixed byte for the first beat and one for
    // the second. R1 takes the whole second beat together with the first,
    // from R0 and from the row that completes the flit, and holds it while
    // the first beat is out, so R0 is free for the next flit at once.
    genvar out;
    generate
        for (out = 0; out < 128; out = out + 1) begin : g_byte
            localparam integer FIRST = codeword_byte(out);
            localparam integer SECOND = codeword_byte(128 + out);
            reg  [7:0] row1;
            wire [7:0] second_next;
            wire [7:0] candidate;

            if (SECOND < 128) begin : g_second_row0
                assign second_next = row0[8 * SECOND +: 8];
            end else begin : g_second_row1
                assign second_next = ({8{row1_read}} & read_data[8 * (SECOND - 128) +: 8])
                                   | ({8{row1_write}} & write_data[8 * (SECOND - 128) +: 8]);
            end

            always @(posedge core_clk) begin
                row1 <= take_second ? row1 : second_next;
            end

            // keep the read data one select level from the output
            if (FIRST < 128) begin : g_first_row0
                assign candidate = take_second ? row1 : row0[8 * FIRST +: 8];
            end else begin : g_first_row1
                assign candidate = ({8{take_second}} & row1)
                                 | ({8{row1_read}} & read_data[8 * (FIRST - 128) +: 8])
                                 | ({8{row1_write}} & write_data[8 * (FIRST - 128) +: 8]);
            end

            assign beat_next[8 * out +: 8] = hold ? flit_data[8 * out +: 8] : candidate;
        end
    endgenerate

endmodule
