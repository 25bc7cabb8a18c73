// Link row staging

module rxa_stage #(
    parameter LINK = 0
) (
    input  wire          core_clk,
    input  wire          rst_n,
    input  wire          active,
    input  wire          wide8,
    input  wire          wide16,
    input  wire [1023:0] link_data,
    input  wire          word_valid,
    input  wire [2:0]    word_index,
    input  wire          link_flush,
    input  wire          admit,
    input  wire          write_grant,
    output wire          flit_start,
    output wire          flit_done,
    output wire          flit_cancel,
    output wire          write_request,
    output wire          write_row,
    output wire          pending_last_row,
    output wire [15:0]   row_source,
    output wire [3:0]    row_from_main,
    output wire [1023:0] row_main
);

    // Link 0 always wins the write port, so it never holds a finished row
    // and keeps only the quarters before the last word. Links 2 and 3 can
    // wait long enough for the next row's first half to arrive, which goes
    // to the spill quarters.
    localparam CAN_WAIT = (LINK != 0);
    localparam KEPT = (LINK == 0) ? 3 : 4;
    localparam SPILL = (LINK >= 2);

    // The word controls arrive a cycle ahead of link_data. Every decision is
    // made in that cycle, and the quarter loads are registered beside each
    // 64-bit group of the row, so that the data cycle only moves words.
    reg  busy;
    wire pending;
    wire pending_row;

    // decode the word position
    wire narrow = !wide8 && !wide16;
    wire row = wide16 ? word_index[0] : (wide8 ? word_index[1] : word_index[2]);
    wire row_last_word = wide16 || (wide8 && word_index[0]) || (narrow && word_index[1:0] == 2'd3);
    wire flit_last_word = wide16 ? word_index[0] : (wide8 ? (word_index[1:0] == 2'd3) : (word_index == 3'd7));

    // accept words of admitted flits
    assign flit_start = word_valid && active && word_index == 3'd0;
    wire accept = word_valid && active && (flit_start ? admit : busy);
    wire row_end = accept && row_last_word;
    assign flit_done = accept && flit_last_word;
    assign flit_cancel = link_flush && busy;

    // request the write port
    wire pending_kept = pending && !(link_flush && !pending_row);
    assign write_request = pending_kept || row_end;
    assign write_row = pending ? pending_row : row;
    assign pending_last_row = pending && pending_row;
    wire hold_row = pending && !write_grant;
    wire straight = row_end && write_grant && !pending;

    // track the flit and the waiting row
    always @(posedge core_clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else if (link_flush || flit_done) begin
            busy <= 1'b0;
        end else if (flit_start) begin
            busy <= admit;
        end
    end

    generate
        if (CAN_WAIT) begin : g_wait
            reg waiting;
            reg waiting_row;

            always @(posedge core_clk) begin
                if (!rst_n) begin
                    waiting <= 1'b0;
                end else begin
                    waiting <= (pending_kept && !write_grant) || (row_end && !straight);
                end
                if (row_end && !straight) begin
                    waiting_row <= row;
                end
            end

            assign pending = waiting;
            assign pending_row = waiting_row;
        end else begin : g_no_wait
            assign pending = 1'b0;
            assign pending_row = 1'b0;
        end
    endgenerate

    // store quarters and name the row's sources
    genvar quarter;
    genvar group;
    generate
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_quarter
            wire [255:0] aligned;
            wire [3:0]   source;

            // pick the link_data quarter that this quarter of the row takes
            if (LINK == 0) begin : g_link0
                assign aligned = wide16 ? link_data[256 * quarter +: 256]
                               : (wide8 ? link_data[256 * (quarter % 2) +: 256] : link_data[255:0]);
                assign source = wide16 ? (4'b0001 << quarter) : (wide8 ? (4'b0001 << (quarter % 2)) : 4'b0001);
            end else if (LINK == 2) begin : g_link2
                assign aligned = wide8 ? link_data[256 * (2 + quarter % 2) +: 256] : link_data[767:512];
                assign source = wide8 ? (4'b0001 << (2 + quarter % 2)) : 4'b0100;
            end else begin : g_narrow
                assign aligned = link_data[256 * LINK +: 256];
                assign source = 4'b0001 << LINK;
            end

            if (quarter < KEPT) begin : g_kept
                localparam [1:0] NUMBER = quarter;
                wire covered = wide16
                            || (wide8 && word_index[0] == NUMBER[1])
                            || (narrow && word_index[1:0] == NUMBER);
                wire last_covered = wide16 || (wide8 && NUMBER[1]) || NUMBER == 2'd3;
                wire word_here = accept && covered;
                wire to_main = word_here && !hold_row && !straight;
                wire direct = !pending && last_covered;

                assign row_source[4 * quarter +: 4] = direct ? source : 4'b0000;
                assign row_from_main[quarter] = !direct;

                for (group = 0; group < 4; group = group + 1) begin : g_group
                    reg        load_main;
                    reg [63:0] main;

                    if (SPILL && quarter < 2) begin : g_spill
                        reg        load_spill;
                        reg        from_spill;
                        reg [63:0] spill;

                        // park the next row's first words while the row waits
                        always @(posedge core_clk) begin
                            if (!rst_n) begin
                                load_main <= 1'b0;
                                load_spill <= 1'b0;
                                from_spill <= 1'b0;
                            end else begin
                                load_main <= to_main;
                                load_spill <= word_here && hold_row;
                                from_spill <= pending && write_grant && !word_here;
                            end
                        end

                        always @(posedge core_clk) begin
                            if (load_spill) begin
                                spill <= aligned[64 * group +: 64];
                            end
                            if (load_main) begin
                                main <= aligned[64 * group +: 64];
                            end else if (from_spill) begin
                                main <= spill;
                            end
                        end
                    end else begin : g_plain
                        always @(posedge core_clk) begin
                            if (!rst_n) begin
                                load_main <= 1'b0;
                            end else begin
                                load_main <= to_main;
                            end
                        end

                        always @(posedge core_clk) begin
                            if (load_main) begin
                                main <= aligned[64 * group +: 64];
                            end
                        end
                    end

                    assign row_main[256 * quarter + 64 * group +: 64] = main;
                end

                if (!(SPILL && quarter < 2)) begin : g_check
                    always @(posedge core_clk) begin
                        if (rst_n) begin
                            assert (!(word_here && hold_row));
                        end
                    end
                end
            end else begin : g_direct
                assign row_source[4 * quarter +: 4] = source;
                assign row_from_main[quarter] = 1'b0;
                assign row_main[256 * quarter +: 256] = 256'd0;
            end
        end
    endgenerate

    // check the staging bounds
    always @(posedge core_clk) begin
        if (rst_n) begin
            assert (!(row_end && hold_row));
            assert (!(flit_start && busy));
        end
    end

endmodule
