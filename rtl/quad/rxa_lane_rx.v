// Lane receive front end

module rxa_lane_rx #(
    parameter HUNT_OFFSETS = 16
) (
    input  wire        rx_clk,
    input  wire        rx_rst_n,
    input  wire [63:0] rx_data,
    input  wire        rx_valid,
    input  wire [3:0]  lock_count,
    input  wire [7:0]  marker_interval,
    input  wire        pol_override,
    input  wire        pol_invert,
    output reg         wr_en,
    output reg  [63:0] wr_data,
    output reg         wr_os,
    output reg         wr_boundary,
    output reg         lock,
    output reg  [2:0]  os_type
);

    localparam [63:0] SKP_WORD = 64'h9999_9999_9999_9999;
    localparam [63:0] SKP_END_WORD = 64'h7878_7878_7878_7878;
    localparam [63:0] SDS_WORD = 64'hE1E1_E1E1_E1E1_E1E1;
    localparam [63:0] EIEOS_WORD = 64'h00FF_0F0F_F0F0_00FF;
    localparam [63:0] EIOS_WORD = 64'h6666_6666_6666_6666;
    localparam [15:0] TS1_HEAD = 16'h2D2D;
    localparam [15:0] TS2_HEAD = 16'h4545;
    localparam [2:0]  EIEOS_TYPE = 3'd3;

    reg  [63:0] raw_word;
    reg         raw_valid;
    reg  [63:0] last_word;
    reg         primed;
    reg  [63:0] aligned_word;
    reg         aligned_valid;
    reg  [5:0]  align_offset;
    reg         align_invert;
    reg  [1:0]  settle;
    reg         follows_os;
    wire        found;
    wire [5:0]  found_offset;
    wire        found_invert;

    // Capture the lane pins
    always @(posedge rx_clk) begin
        raw_word <= rx_data;
    end

    always @(posedge rx_clk) begin
        if (!rx_rst_n) begin
            raw_valid <= 1'b0;
        end else begin
            raw_valid <= rx_valid;
        end
    end

    // Keep the previous valid word
    // The first word after reset has no predecessor and only primes the window.
    always @(posedge rx_clk) begin
        if (raw_valid) begin
            last_word <= raw_word;
        end
    end

    always @(posedge rx_clk) begin
        if (!rx_rst_n) begin
            primed <= 1'b0;
        end else if (raw_valid) begin
            primed <= 1'b1;
        end
    end

    wire         word_valid = raw_valid & primed;
    wire [126:0] window = {raw_word[62:0], last_word};

    // Shift to the locked offset
    wire [94:0] shift_32 = align_offset[5] ? window[126:32] : window[94:0];
    wire [78:0] shift_16 = align_offset[4] ? shift_32[94:16] : shift_32[78:0];
    wire [70:0] shift_8 = align_offset[3] ? shift_16[78:8] : shift_16[70:0];
    wire [66:0] shift_4 = align_offset[2] ? shift_8[70:4] : shift_8[66:0];
    wire [64:0] shift_2 = align_offset[1] ? shift_4[66:2] : shift_4[64:0];
    wire [63:0] shift_1 = align_offset[0] ? shift_2[64:1] : shift_2[63:0];

    // Correct the polarity and register the aligned word
    always @(posedge rx_clk) begin
        aligned_word <= shift_1 ^ {64{align_invert}};
    end

    always @(posedge rx_clk) begin
        if (!rx_rst_n) begin
            aligned_valid <= 1'b0;
        end else begin
            aligned_valid <= word_valid;
        end
    end

    // Classify the aligned word
    wire is_skp = (aligned_word == SKP_WORD) | (aligned_word == SKP_END_WORD);
    wire is_sds = aligned_word == SDS_WORD;
    wire is_eieos = aligned_word == EIEOS_WORD;
    wire is_eios = aligned_word == EIOS_WORD;
    wire is_ts1 = aligned_word[15:0] == TS1_HEAD;
    wire is_ts2 = aligned_word[15:0] == TS2_HEAD;
    wire is_os = is_skp | is_sds | is_eieos | is_eios | is_ts1 | is_ts2;

    // Each code bit is a plain OR because the classes exclude each other.
    wire [2:0] word_type = {is_eios | is_ts1 | is_ts2, is_sds | is_eieos | is_ts2, is_skp | is_eieos | is_ts1};

    // Register the word for the FIFO
    // Writing stops on the edge where a new alignment drops lock, to keep wr_en from being high without lock.
    wire write_word = aligned_valid & lock & ~found;

    always @(posedge rx_clk) begin
        wr_data <= aligned_word;
    end

    always @(posedge rx_clk) begin
        if (!rx_rst_n) begin
            wr_en <= 1'b0;
            wr_os <= 1'b0;
            wr_boundary <= 1'b0;
            os_type <= 3'd0;
            follows_os <= 1'b0;
        end else begin
            wr_en <= write_word;
            wr_os <= write_word & is_os;
            wr_boundary <= write_word & ~is_os & follows_os;
            if (write_word & is_os) begin
                os_type <= word_type;
            end
            if (aligned_valid) begin
                follows_os <= is_os;
            end
        end
    end

    // Hunt for the marker
    wire       locked = lock | settle[0] | settle[1];
    wire       locked_marker = wr_os & (os_type == EIEOS_TYPE);

    rxa_hunter #(
        .HUNT_OFFSETS (HUNT_OFFSETS)
    ) u_hunter (
        .rx_clk          (rx_clk),
        .rx_rst_n        (rx_rst_n),
        .window          (window),
        .word_valid      (word_valid),
        .lock_count      (lock_count),
        .marker_interval (marker_interval),
        .pol_override    (pol_override),
        .pol_invert      (pol_invert),
        .locked          (locked),
        .locked_offset   (align_offset),
        .locked_invert   (align_invert),
        .locked_marker   (locked_marker),
        .found           (found),
        .found_offset    (found_offset),
        .found_invert    (found_invert)
    );

    // Take the new alignment and hold lock low for two cycles
    // Two cycles let the core-side synchronizer see the drop. The words shifted with the old offset are not written.
    always @(posedge rx_clk) begin
        if (!rx_rst_n) begin
            align_offset <= 6'd0;
            align_invert <= 1'b0;
            settle <= 2'b00;
            lock <= 1'b0;
        end else begin
            if (found) begin
                align_offset <= found_offset;
                align_invert <= found_invert;
            end
            settle <= {settle[0], found};
            lock <= (lock | settle[1]) & ~found;
        end
    end

endmodule
