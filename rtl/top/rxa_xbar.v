// Lane crossbar

module rxa_xbar (
    input  wire          core_clk,
    input  wire [19:0]   region_select,
    input  wire [1023:0] quad_data,
    output reg  [1023:0] link_data
);

    // Each 32-bit output chunk has five possible sources, one per link shape.
    // region_select holds, per 32-byte region, one-hot: x4, x8, x8 reversed,
    // x16, x16 reversed.
    genvar chunk;
    generate
        for (chunk = 0; chunk < 32; chunk = chunk + 1) begin : g_chunk
            localparam integer REGION = chunk / 8;
            localparam integer PAIR = (REGION / 2) * 2;
            localparam integer PAIR_CHUNK = chunk - 8 * PAIR;
            localparam integer X8_SOURCE = 8 * (PAIR + PAIR_CHUNK % 2) + PAIR_CHUNK / 2;
            localparam integer X8_REVERSED = 8 * (PAIR + 1 - PAIR_CHUNK % 2) + PAIR_CHUNK / 2;
            localparam integer X16_SOURCE = 8 * (chunk % 4) + chunk / 4;
            localparam integer X16_REVERSED = 8 * (3 - chunk % 4) + chunk / 4;

            wire [4:0] select = region_select[5 * REGION +: 5];

            // pick the quad chunk for this link slot
            wire [31:0] chunk_next = ({32{select[0]}} & quad_data[32 * chunk +: 32])
                                   | ({32{select[1]}} & quad_data[32 * X8_SOURCE +: 32])
                                   | ({32{select[2]}} & quad_data[32 * X8_REVERSED +: 32])
                                   | ({32{select[3]}} & quad_data[32 * X16_SOURCE +: 32])
                                   | ({32{select[4]}} & quad_data[32 * X16_REVERSED +: 32]);

            always @(posedge core_clk) begin
                link_data[32 * chunk +: 32] <= chunk_next;
            end
        end
    endgenerate

endmodule
