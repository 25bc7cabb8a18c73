// Alignment marker hunter

module rxa_hunter #(
    parameter HUNT_OFFSETS = 16
) (
    input  wire         rx_clk,
    input  wire         rx_rst_n,
    input  wire [126:0] window,
    input  wire         word_valid,
    input  wire [3:0]   lock_count,
    input  wire [7:0]   marker_interval,
    input  wire         pol_override,
    input  wire         pol_invert,
    input  wire         locked,
    input  wire [5:0]   locked_offset,
    input  wire         locked_invert,
    input  wire         locked_marker,
    output wire         found,
    output wire [5:0]   found_offset,
    output wire         found_invert
);

    localparam [63:0] MARKER = 64'h00FF_0F0F_F0F0_00FF;
    localparam OFFSET_BITS = (HUNT_OFFSETS == 8) ? 3 : (HUNT_OFFSETS == 16) ? 4 : (HUNT_OFFSETS == 32) ? 5 : 6;
    localparam GROUPS = 64 / HUNT_OFFSETS;
    localparam GROUP_BITS = (GROUPS > 1) ? 6 - OFFSET_BITS : 1;

    reg  [GROUP_BITS-1:0]   scan_group;
    reg  [7:0]              dwell_count;
    reg                     match_valid;
    reg  [GROUP_BITS-1:0]   match_group;
    reg  [HUNT_OFFSETS-1:0] match_marker;
    reg  [HUNT_OFFSETS-1:0] match_complement;
    reg                     hit_valid;
    reg                     hit_any;
    reg  [5:0]              hit_offset;
    reg                     hit_invert;
    reg                     qualifying;
    reg  [5:0]              candidate_offset;
    reg                     candidate_invert;
    reg  [3:0]              marker_count;
    reg  [8:0]              gap_count;

    // Derive the settings
    wire [7:0] dwell_last = marker_interval - 8'd1;
    wire [8:0] gap_limit = {marker_interval == 8'd0, marker_interval};
    wire [3:0] last_count = lock_count - 4'd1;
    wire       single_marker = lock_count <= 4'd1;
    wire       allow_marker = ~pol_override | ~pol_invert;
    wire       allow_complement = ~pol_override | pol_invert;

    // Slice the window for the scan group
    wire [HUNT_OFFSETS+62:0] scan_window = window[{1'b0, scan_group, {OFFSET_BITS{1'b0}}} +: HUNT_OFFSETS + 63];

    // Compare the marker at each offset
    wire [HUNT_OFFSETS-1:0] marker_at;
    wire [HUNT_OFFSETS-1:0] complement_at;

    genvar offset;
    generate
        for (offset = 0; offset < HUNT_OFFSETS; offset = offset + 1) begin : compare
            assign marker_at[offset] = scan_window[offset+63:offset] == MARKER;
            assign complement_at[offset] = scan_window[offset+63:offset] == ~MARKER;
        end
    endgenerate

    // Register the matches
    always @(posedge rx_clk) begin
        match_marker <= marker_at & {HUNT_OFFSETS{allow_marker}};
        match_complement <= complement_at & {HUNT_OFFSETS{allow_complement}};
        match_group <= scan_group;
    end

    always @(posedge rx_clk) begin
        if (!rx_rst_n) begin
            match_valid <= 1'b0;
        end else begin
            match_valid <= word_valid;
        end
    end

    // Encode the first hit
    wire                 match_any;
    wire [OFFSET_BITS:0] match_index;

    rxa_hunt_encode #(
        .WIDTH      (2 * HUNT_OFFSETS),
        .INDEX_BITS (OFFSET_BITS + 1)
    ) u_encode (
        .request ({match_complement, match_marker}),
        .found   (match_any),
        .index   (match_index)
    );

    always @(posedge rx_clk) begin
        hit_offset <= {match_group, match_index[OFFSET_BITS-1:0]};
        hit_invert <= match_index[OFFSET_BITS];
    end

    always @(posedge rx_clk) begin
        if (!rx_rst_n) begin
            hit_valid <= 1'b0;
            hit_any <= 1'b0;
        end else begin
            hit_valid <= match_valid;
            hit_any <= match_valid & match_any;
        end
    end

    // Qualify the candidate
    // The locked alignment is watched by the classifier's EIEOS match on the aligned word, so only the scan group is compared here.
    wire hit_locked = hit_any & locked & (hit_offset == locked_offset) & (hit_invert == locked_invert);
    wire hit_candidate = hit_any & (hit_offset == candidate_offset) & (hit_invert == candidate_invert);
    wire locked_seen = locked & (locked_marker | hit_locked);
    wire start = ~qualifying & hit_any & ~hit_locked;
    wire advance = qualifying & hit_candidate & ~locked_seen;
    wire missed = qualifying & hit_valid & ~hit_candidate & (gap_count == gap_limit);
    wire give_up = (qualifying & locked_seen) | missed;

    assign found = (start & single_marker) | (advance & (marker_count == last_count));
    assign found_offset = hit_offset;
    assign found_invert = hit_invert;

    always @(posedge rx_clk) begin
        if (!rx_rst_n) begin
            qualifying <= 1'b0;
            candidate_offset <= 6'd0;
            candidate_invert <= 1'b0;
            marker_count <= 4'd0;
            gap_count <= 9'd0;
        end else begin
            qualifying <= (qualifying | start) & ~give_up & ~found;
            if (start) begin
                candidate_offset <= hit_offset;
                candidate_invert <= hit_invert;
                marker_count <= 4'd1;
                gap_count <= 9'd0;
            end else if (advance) begin
                marker_count <= marker_count + 4'd1;
                gap_count <= 9'd0;
            end else if (qualifying & hit_valid) begin
                gap_count <= gap_count + 9'd1;
            end
        end
    end

    // Step through the groups
    // A new candidate puts the scan back on its own group, because the scan may have moved on in the two cycles before the hit is seen.
    wire [GROUP_BITS-1:0] hit_group = (GROUPS == 1) ? {GROUP_BITS{1'b0}} : hit_offset[5:6-GROUP_BITS];
    wire [GROUP_BITS-1:0] next_group = (GROUPS == 1) ? {GROUP_BITS{1'b0}} : scan_group + 1'b1;

    always @(posedge rx_clk) begin
        if (!rx_rst_n) begin
            scan_group <= {GROUP_BITS{1'b0}};
            dwell_count <= 8'd0;
        end else if (start) begin
            scan_group <= hit_group;
            dwell_count <= 8'd0;
        end else if (word_valid & ~qualifying) begin
            if (dwell_count == dwell_last) begin
                scan_group <= next_group;
                dwell_count <= 8'd0;
            end else begin
                dwell_count <= dwell_count + 8'd1;
            end
        end
    end

endmodule
