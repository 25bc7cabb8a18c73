// Scan shift bench of the quad partition

`timescale 1ns/1ps

module rxa_quad_scan_tb;

  localparam int CHAINS = 16;
  localparam int CLOCKS = 2;
  localparam string clock_names [CLOCKS] = '{"core_clk", "rx_clk"};

  logic [CLOCKS-1:0] clocks;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // Only the clocks, the test inputs and the chains are driven.
  rxa_quad dut (
    .core_clk  (clocks[0]),
    .rx_clk    (clocks[1]),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  `include "scan_shift.svh"

endmodule
