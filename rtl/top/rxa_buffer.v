// Flit buffer

module rxa_buffer (
    input  wire          core_clk,
    input  wire          scan_en,
    input  wire          write_enable,
    input  wire [5:0]    write_address,
    input  wire [1023:0] write_data,
    input  wire          read_enable,
    input  wire [5:0]    read_address,
    output wire [1023:0] read_data
);

    // Macro j holds row bytes 8j to 8j+7, and the address is slot * 2 + row.
    // Each macro has its own pair of clock gates so that they can be placed
    // beside it.
    genvar macro;
    generate
        for (macro = 0; macro < 16; macro = macro + 1) begin : g_macro
            wire write_clock;
            wire read_clock;

            rxa_clock_gate u_write_gate (
                .clk         (core_clk),
                .enable      (write_enable),
                .test_enable (scan_en),
                .gclk        (write_clock)
            );

            rxa_clock_gate u_read_gate (
                .clk         (core_clk),
                .enable      (read_enable),
                .test_enable (scan_en),
                .gclk        (read_clock)
            );

            rxa_ram_64x64 u_ram (
                .wclk  (write_clock),
                .wen   (write_enable),
                .waddr (write_address),
                .wdata (write_data[64 * macro +: 64]),
                .rclk  (read_clock),
                .ren   (read_enable),
                .raddr (read_address),
                .rdata (read_data[64 * macro +: 64])
            );
        end
    endgenerate

endmodule
