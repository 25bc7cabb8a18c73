// Scan shift bench of the top

`timescale 1ns/1ps

module margay_rxa_scan_tb;

  localparam int CHAINS = 108;
  localparam int CLOCKS = 5;
  localparam string clock_names [CLOCKS] = '{"core_clk", "rxclk_q0", "rxclk_q1", "rxclk_q2", "rxclk_q3"};

  logic [CLOCKS-1:0] clocks;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // Only the clocks, the test inputs and the chains are driven.
  margay_rxa dut (
    .core_clk  (clocks[0]),
    .rxclk_q0  (clocks[1]),
    .rxclk_q1  (clocks[2]),
    .rxclk_q2  (clocks[3]),
    .rxclk_q3  (clocks[4]),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  `include "scan_shift.svh"

endmodule
