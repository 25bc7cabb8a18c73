// Lowest-index priority encoder

module rxa_hunt_encode #(
    parameter WIDTH      = 32,
    parameter INDEX_BITS = 5
) (
    input  wire [WIDTH-1:0]      request,
    output wire                  found,
    output wire [INDEX_BITS-1:0] index
);

    // Nodes are numbered as a heap with the root at 1 and request bit i at node WIDTH + i.
    wire                  node_found [1:2*WIDTH-1];
    wire [INDEX_BITS-1:0] node_index [1:2*WIDTH-1];

    genvar level;
    genvar position;
    generate

        // Load the leaves
        for (position = 0; position < WIDTH; position = position + 1) begin : leaf
            assign node_found[WIDTH+position] = request[position];
            assign node_index[WIDTH+position] = {INDEX_BITS{1'b0}};
        end

        // Merge pairs, lower half first
        for (level = 0; level < INDEX_BITS; level = level + 1) begin : tree
            for (position = 0; position < (1 << level); position = position + 1) begin : node
                localparam NODE = (1 << level) + position;
                localparam [INDEX_BITS-1:0] UPPER = {{(INDEX_BITS-1){1'b0}}, 1'b1} << (INDEX_BITS - 1 - level);
                assign node_found[NODE] = node_found[2*NODE] | node_found[2*NODE+1];
                assign node_index[NODE] = node_found[2*NODE] ? node_index[2*NODE] : (node_index[2*NODE+1] | UPPER);
            end
        end

    endgenerate

    assign found = node_found[1];
    assign index = node_index[1];

endmodule
