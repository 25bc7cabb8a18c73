// One lane of the quad

// The lane's FIFO, its read side and the quad's reset control, wired as in
// rxa_quad. The front end, the other lanes and the quad read decision are
// free inputs, held to the tag rule and the read rule by assumptions.
module rxa_prove_lane (
    input  wire        core_clk,
    input  wire        rx_clk,
    input  wire        release_core,
    input  wire        release_rx,
    input  wire        soft_reset_in,
    input  wire        wr_en,
    input  wire [63:0] wr_data,
    input  wire        wr_os,
    input  wire        wr_boundary,
    input  wire        rd_en,
    input  wire        flush,
    input  wire        release_now,
    input  wire        read,
    input  wire        skip_next,
    input  wire        voted_boundary
);

    wire        rst_n;
    wire        core_rst_n;
    wire        rx_rst_n;
    wire        soft_reset;
    wire        fifo_in_reset;
    wire        fifo_rst_n;
    wire [63:0] rd_data;
    wire [6:0]  wgray_sync;
    wire [63:0] tag_os;
    wire [63:0] tag_boundary;
    wire        overflow;
    wire [6:0]  raddr;
    wire [6:0]  rgray;
    wire        ready;
    wire        has_word;
    wire        has_two;
    wire        head_os;
    wire        head_boundary;
    wire        next_os;
    wire        boundary_miss;
    wire        parked;
    wire        fill_low;
    wire        fill_high;

    rxa_quad_reset u_reset (
        .core_clk      (core_clk),
        .rx_clk        (rx_clk),
        .rst_n         (rst_n),
        .scan_mode     (1'b0),
        .soft_reset_in (soft_reset_in),
        .core_rst_n    (core_rst_n),
        .rx_rst_n      (rx_rst_n),
        .soft_reset    (soft_reset),
        .fifo_in_reset (fifo_in_reset),
        .fifo_rst_n    (fifo_rst_n)
    );

    rxa_lane_fifo u_fifo (
        .rx_clk       (rx_clk),
        .rx_rst_n     (rx_rst_n),
        .wr_en        (wr_en),
        .wr_data      (wr_data),
        .wr_os        (wr_os),
        .wr_boundary  (wr_boundary),
        .core_clk     (core_clk),
        .fifo_rst_n   (fifo_rst_n),
        .scan_en      (1'b0),
        .rd_en        (rd_en),
        .raddr        (raddr[5:0]),
        .rgray        (rgray),
        .rd_data      (rd_data),
        .wgray_sync   (wgray_sync),
        .tag_os       (tag_os),
        .tag_boundary (tag_boundary),
        .overflow     (overflow)
    );

    rxa_fifo_read u_read (
        .core_clk       (core_clk),
        .fifo_rst_n     (fifo_rst_n),
        .wgray_sync     (wgray_sync),
        .tag_os         (tag_os),
        .tag_boundary   (tag_boundary),
        .flush          (flush),
        .release_now    (release_now),
        .read           (read),
        .skip_next      (skip_next),
        .voted_boundary (voted_boundary),
        .ready          (ready),
        .has_word       (has_word),
        .has_two        (has_two),
        .head_os        (head_os),
        .head_boundary  (head_boundary),
        .next_os        (next_os),
        .boundary_miss  (boundary_miss),
        .raddr          (raddr),
        .rgray          (rgray),
        .parked         (parked),
        .fill_low       (fill_low),
        .fill_high      (fill_high)
    );

    // Hold rst_n from power-on through the first core edge, and release it
    // once, on an edge of either clock. A later reset that spans a core edge
    // reaches the same states, since power-on may leave any state.
    reg core_edge_seen = 1'b0;
    reg released_core = 1'b0;
    reg released_rx = 1'b0;

    always @(posedge core_clk) begin
        core_edge_seen <= 1'b1;
        released_core  <= released_core | (release_core & core_edge_seen);
    end

    always @(posedge rx_clk) begin
        released_rx <= released_rx | (release_rx & core_edge_seen);
    end

    assign rst_n = released_core | released_rx;

endmodule
