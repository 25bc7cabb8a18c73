// Pointer and reset relations of one lane

module rxa_prove_lane_lemmas (
    input wire        core_edge_seen,
    input wire        rst_n,
    input wire        core_sync1,
    input wire        core_sync2,
    input wire        soft_reset,
    input wire        fifo_in_reset,
    input wire        rx_reset_seen,
    input wire        rx_sync1,
    input wire        rx_sync2,
    input wire        report1,
    input wire        report2,
    input wire        tag_rule_armed,
    input wire [6:0]  wbin,
    input wire [6:0]  wgray,
    input wire [6:0]  wgray1,
    input wire [6:0]  wgray2,
    input wire [6:0]  rgray1,
    input wire [6:0]  rgray2,
    input wire [6:0]  raddr,
    input wire [6:0]  raddr_inc,
    input wire [6:0]  rgray,
    input wire [6:0]  rgray_inc,
    input wire [63:0] tag_os,
    input wire [63:0] tag_boundary
);

    function [6:0] to_gray;
        input [6:0] value;
        to_gray = value ^ {1'b0, value[6:1]};
    endfunction

    function [6:0] to_binary;
        input [6:0] value;
        integer bit_index;
        begin
            to_binary[6] = value[6];
            for (bit_index = 5; bit_index >= 0; bit_index = bit_index - 1) begin
                to_binary[bit_index] = to_binary[bit_index + 1] ^ value[bit_index];
            end
        end
    endfunction

    // measure every pointer from the receive side's copy of the read pointer
    wire [6:0] write1 = to_binary(wgray1);
    wire [6:0] write2 = to_binary(wgray2);
    wire [6:0] read1  = to_binary(rgray1);
    wire [6:0] read2  = to_binary(rgray2);

    wire [6:0] to_read1  = read1 - read2;
    wire [6:0] to_read   = raddr - read2;
    wire [6:0] to_write2 = write2 - read2;
    wire [6:0] to_write1 = write1 - read2;
    wire [6:0] to_write  = wbin - read2;
    wire [6:0] held      = wbin - raddr;

    // The receive side can take one stale copy of the read pointer where its
    // reset ends on the edge that clears the core side. No word is written
    // before the copy is renewed, so the order starts with the first word.
    wire chain = to_read1 <= to_read && to_read <= to_write2 && to_write2 <= to_write1 &&
                 to_write1 <= to_write && to_write <= 7'd64;
    wire fresh = raddr == 7'd0 && wbin == 7'd0 && write1 == 7'd0 && write2 == 7'd0 && read1 == 7'd0;

    // check the tags of the entries that the reader can still see
    reg clean_from_read;
    reg clean_from_zero;
    integer entry;

    always @* begin
        clean_from_read = 1'b1;
        clean_from_zero = 1'b1;
        for (entry = 0; entry < 64; entry = entry + 1) begin
            if (tag_os[entry] && tag_boundary[entry]) begin
                if (((entry[5:0] - raddr[5:0]) & 6'h3f) < held) begin
                    clean_from_read = 1'b0;
                end
                if (entry < wbin) begin
                    clean_from_zero = 1'b0;
                end
            end
        end
    end

    // name the phases of the reset control
    wire running        = !fifo_in_reset && !soft_reset;
    wire waiting        = fifo_in_reset && !soft_reset;
    wire report_current = waiting && core_sync1;
    wire both_current   = report_current && rx_reset_seen;

    always @* begin
        assert (core_edge_seen || !rst_n);
        assert (!rx_sync2 || rx_sync1);
        assert (!rx_sync2 || tag_rule_armed);
        if (core_edge_seen) begin
            assert (!core_sync2 || core_sync1);
            assert (core_sync2 || (fifo_in_reset && rx_reset_seen));
            assert (core_sync1 || !report1);
            assert (core_sync2 || !soft_reset);
            assert (!core_sync1 || core_sync2 || !report2);
            assert (raddr_inc == raddr + 7'd1);
            assert (rgray == to_gray(raddr));
            assert (rgray_inc == to_gray(raddr + 7'd1));
            if (fifo_in_reset) begin
                assert (raddr == 7'd0);
            end
            if (running) begin
                assert (core_sync2 && rx_sync2);
                assert (wgray == to_gray(wbin));
                assert (chain || fresh);
                assert (clean_from_read);
            end
            if (waiting && rx_sync2) begin
                assert (wgray == to_gray(wbin));
                assert (read1 == 7'd0);
                assert (read2 == 7'd0 || wbin == 7'd0);
                assert (wbin <= 7'd64);
                assert (clean_from_zero);
            end
            if (report_current) begin
                assert (!report1 || rx_sync2);
                assert (!report1 || write1 <= wbin);
            end
            if (both_current) begin
                assert (!report2 || report1);
                assert (!report2 || write2 <= write1);
            end
        end
    end

endmodule
