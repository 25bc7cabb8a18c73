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
    output wire [1023:0] row_view
);

    // Link 0 always wins the write port, so it never holds a finished row
    // and keeps only the quarters before the last word. Links 2 and 3 can
    // wait long enough for the next row's first half to arrive, which goes
    // to the spill quarters.
    localparam CAN_WAIT = (LINK != 0);
    localparam KEPT = (LINK == 0) ? 3 : 4;
    localparam SPILL = (LINK >= 2);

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

    // store quarters and build the row view
    genvar quarter;
    generate
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_quarter
            wire [255:0] aligned;

            if (LINK == 0) begin : g_link0
                assign aligned = wide16 ? link_data[256 * quarter +: 256]
                               : (wide8 ? link_data[256 * (quarter % 2) +: 256] : link_data[255:0]);
            end else if (LINK == 2) begin : g_link2
                assign aligned = wide8 ? link_data[256 * (2 + quarter % 2) +: 256] : link_data[767:512];
            end else begin : g_narrow
                assign aligned = link_data[256 * LINK +: 256];
            end

            if (quarter < KEPT) begin : g_kept
                localparam [1:0] NUMBER = quarter;
                wire covered = wide16
                            || (wide8 && word_index[0] == NUMBER[1])
                            || (narrow && word_index[1:0] == NUMBER);
                wire last_covered = wide16 || (wide8 && NUMBER[1]) || NUMBER == 2'd3;
                wire word_here = accept && covered;
                reg [255:0] main;
                wire to_main = word_here && !hold_row && !straight;

                if (SPILL && quarter < 2) begin : g_spill
                    reg [255:0] spill;
                    wire from_spill = pending && write_grant && !word_here;

                    // park the next row's first words while the row waits
                    always @(posedge core_clk) begin
                        if (word_here && hold_row) begin
                            spill <= aligned;
                        end
                        if (to_main) begin
                            main <= aligned;
                        end else if (from_spill) begin
                            main <= spill;
                        end
                    end
                end else begin : g_plain
                    always @(posedge core_clk) begin
                        if (to_main) begin
                            main <= aligned;
                        end
                    end

                    always @(posedge core_clk) begin
                        if (rst_n) begin
                            assert (!(word_here && hold_row));
                        end
                    end
                end

                assign row_view[256 * quarter +: 256] = (!pending && last_covered) ? aligned : main;
            end else begin : g_direct
                assign row_view[256 * quarter +: 256] = aligned;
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
