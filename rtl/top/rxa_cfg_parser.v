// Configuration packet parser

module rxa_cfg_parser (
    input  wire        clk,
    input  wire        rst_n,

    // packets in
    input  wire [31:0] in_data,
    input  wire        in_valid,
    input  wire        in_last,
    output reg         in_ready,

    // responses out
    output reg  [31:0] out_data,
    output reg         out_valid,
    output reg         out_last,
    input  wire        out_ready,

    // register access
    output reg         cmd_write,
    output reg         cmd_read,
    output reg         cmd_error,
    output reg  [11:0] cmd_select,
    output reg  [31:0] cmd_data,
    input  wire        read_valid,
    input  wire [31:0] read_data
);

    localparam [3:0] OP_WRITE    = 4'h1;
    localparam [3:0] OP_READ     = 4'h2;
    localparam [3:0] OP_RESPONSE = 4'h3;

    localparam SEL_LINK_CFG = 1;

    // capture each word taken
    wire take = in_valid & in_ready;

    reg        expect_header;
    reg        word_valid;
    reg        word_header;
    reg        word_last;
    reg [31:0] word;

    always @(posedge clk) begin
        if (!rst_n) begin
            expect_header <= 1'b1;
            word_valid    <= 1'b0;
            word_header   <= 1'b0;
            word_last     <= 1'b0;
            word          <= 32'd0;
        end else begin
            word_valid <= take;
            if (take) begin
                expect_header <= in_last;
                word_header   <= expect_header;
                word_last     <= in_last;
                word          <= in_data;
            end
        end
    end

    // decode the address
    reg [11:0] address_select;

    always @(*) begin
        case (word[7:0])
            8'h00:   address_select = 12'h001;
            8'h01:   address_select = 12'h002;
            8'h02:   address_select = 12'h004;
            8'h03:   address_select = 12'h008;
            8'h04:   address_select = 12'h010;
            8'h08:   address_select = 12'h020;
            8'h10:   address_select = 12'h040;
            8'h11:   address_select = 12'h080;
            8'h12:   address_select = 12'h100;
            8'h13:   address_select = 12'h200;
            8'h14:   address_select = 12'h400;
            8'h18:   address_select = 12'h800;
            default: address_select = 12'h000;
        endcase
    end

    wire [3:0] opcode = word[31:28];
    wire       address_ok = |address_select;

    // Only one read may wait for its response. Ready drops on the edge that takes a one-word
    // read header, before the parser has checked it, and rises once the response has left
    // or the header turns out to be malformed.
    reg  busy;

    wire read_header   = take & expect_header & in_last & (in_data[31:28] == OP_READ);
    wire read_rejected = word_valid & word_header & word_last & (opcode == OP_READ) & ~address_ok;
    wire response_done = out_valid & out_ready & out_last;
    wire busy_next     = read_header | (busy & ~response_done & ~read_rejected);

    always @(posedge clk) begin
        if (!rst_n) begin
            busy     <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            busy     <= busy_next;
            in_ready <= ~busy_next;
        end
    end

    // parse the packet
    reg        write_pending;
    reg [11:0] write_select;
    reg [7:0]  read_address;

    wire reserved_bifurcation = write_select[SEL_LINK_CFG] & word[2] & (word[1] | word[0]);

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
            write_select  <= 12'd0;
            read_address  <= 8'd0;
            cmd_write     <= 1'b0;
            cmd_read      <= 1'b0;
            cmd_error     <= 1'b0;
            cmd_select    <= 12'd0;
            cmd_data      <= 32'd0;
        end else begin
            cmd_write <= 1'b0;
            cmd_read  <= 1'b0;
            cmd_error <= 1'b0;

            if (word_valid && word_header) begin
                write_pending <= 1'b0;
                if (opcode == OP_WRITE && !word_last) begin
                    write_pending <= 1'b1;
                    write_select  <= address_select;
                end else if (opcode == OP_READ && word_last && address_ok) begin
                    cmd_read     <= 1'b1;
                    cmd_select   <= address_select;
                    read_address <= word[7:0];
                end else begin
                    cmd_error <= word_last;
                end
            end else if (word_valid && write_pending) begin
                write_pending <= 1'b0;
                if (word_last && (|write_select) && !reserved_bifurcation) begin
                    cmd_write  <= 1'b1;
                    cmd_select <= write_select;
                    cmd_data   <= word;
                end else begin
                    cmd_error <= word_last;
                end
            end else if (word_valid) begin
                cmd_error <= word_last;
            end
        end
    end

    // send the response header, then the data
    always @(posedge clk) begin
        if (!rst_n) begin
            out_data  <= 32'd0;
            out_valid <= 1'b0;
            out_last  <= 1'b0;
        end else if (read_valid) begin
            out_data  <= {OP_RESPONSE, 20'd0, read_address};
            out_valid <= 1'b1;
            out_last  <= 1'b0;
        end else if (out_valid && out_ready) begin
            out_data  <= read_data;
            out_valid <= ~out_last;
            out_last  <= 1'b1;
        end
    end

endmodule
