// Four-state reset check of the top

`timescale 1ps/1fs

module rxa_four_state_tb;

  localparam int PERIOD = 1000;
  localparam int RESET_CYCLES = 10;
  localparam int SETTLE_CYCLES = 3;
  localparam int CHECK_CYCLES = 400;

  // clocks and reset
  logic core_clk = 1'b0;
  logic [3:0] rxclk = 4'b0000;
  logic rst_n = 1'b1;

  // lanes carry unknown words and stay idle
  logic [63:0] rx_data [16];
  logic [15:0] rx_valid = 16'h0000;

  // core-side inputs
  logic flit_ready = 1'b1;
  logic [31:0] cfg_in_data = 'x;
  logic cfg_in_valid = 1'b0;
  logic cfg_in_last = 1'b0;
  logic cfg_out_ready = 1'b1;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [107:0] scan_in = 'x;

  // block outputs
  wire [1023:0] flit_data;
  wire flit_valid;
  wire [1:0] flit_link;
  wire flit_beat;
  wire [2:0] flit_cw_start;
  wire [2:0] flit_cw_end;
  wire [15:0] st_lane_lock;
  wire [47:0] st_os_type;
  wire [3:0] st_link_up;
  wire [3:0] st_flit_lock;
  wire [3:0] st_flush;
  wire [3:0] st_drop;
  wire cfg_in_ready;
  wire [31:0] cfg_out_data;
  wire cfg_out_valid;
  wire cfg_out_last;
  wire [107:0] scan_out;

  int errors = 0;
  bit checking = 1'b0;

  initial foreach (rx_data[l]) rx_data[l] = 'x;

  margay_rxa dut (
    .core_clk      (core_clk),
    .rxclk_q0      (rxclk[0]),
    .rxclk_q1      (rxclk[1]),
    .rxclk_q2      (rxclk[2]),
    .rxclk_q3      (rxclk[3]),
    .rst_n         (rst_n),
    .rx_l00_data   (rx_data[0]),
    .rx_l00_valid  (rx_valid[0]),
    .rx_l01_data   (rx_data[1]),
    .rx_l01_valid  (rx_valid[1]),
    .rx_l02_data   (rx_data[2]),
    .rx_l02_valid  (rx_valid[2]),
    .rx_l03_data   (rx_data[3]),
    .rx_l03_valid  (rx_valid[3]),
    .rx_l04_data   (rx_data[4]),
    .rx_l04_valid  (rx_valid[4]),
    .rx_l05_data   (rx_data[5]),
    .rx_l05_valid  (rx_valid[5]),
    .rx_l06_data   (rx_data[6]),
    .rx_l06_valid  (rx_valid[6]),
    .rx_l07_data   (rx_data[7]),
    .rx_l07_valid  (rx_valid[7]),
    .rx_l08_data   (rx_data[8]),
    .rx_l08_valid  (rx_valid[8]),
    .rx_l09_data   (rx_data[9]),
    .rx_l09_valid  (rx_valid[9]),
    .rx_l10_data   (rx_data[10]),
    .rx_l10_valid  (rx_valid[10]),
    .rx_l11_data   (rx_data[11]),
    .rx_l11_valid  (rx_valid[11]),
    .rx_l12_data   (rx_data[12]),
    .rx_l12_valid  (rx_valid[12]),
    .rx_l13_data   (rx_data[13]),
    .rx_l13_valid  (rx_valid[13]),
    .rx_l14_data   (rx_data[14]),
    .rx_l14_valid  (rx_valid[14]),
    .rx_l15_data   (rx_data[15]),
    .rx_l15_valid  (rx_valid[15]),
    .flit_data     (flit_data),
    .flit_valid    (flit_valid),
    .flit_ready    (flit_ready),
    .flit_link     (flit_link),
    .flit_beat     (flit_beat),
    .flit_cw_start (flit_cw_start),
    .flit_cw_end   (flit_cw_end),
    .st_lane_lock  (st_lane_lock),
    .st_os_type    (st_os_type),
    .st_link_up    (st_link_up),
    .st_flit_lock  (st_flit_lock),
    .st_flush      (st_flush),
    .st_drop       (st_drop),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_last   (cfg_in_last),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_last  (cfg_out_last),
    .cfg_out_ready (cfg_out_ready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // core clock
  always #(PERIOD / 2) core_clk = ~core_clk;

  // Run the receive clocks at other phases, so that no two domains share an edge.
  for (genvar q = 0; q < 4; q++) begin : g_rxclk
    initial begin
      #(130 + 240 * q);
      forever #(PERIOD / 2) rxclk[q] = ~rxclk[q];
    end
  end

  // name each unknown control output
  task automatic report(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      if (errors < 20) $display("[%0.1f ns] %s is %0b", $realtime / 1000.0, name, value);
      errors++;
    end
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      report("flit_valid", 64'(flit_valid));
      report("flit_link", 64'(flit_link));
      report("flit_beat", 64'(flit_beat));
      report("flit_cw_start", 64'(flit_cw_start));
      report("flit_cw_end", 64'(flit_cw_end));
      report("cfg_in_ready", 64'(cfg_in_ready));
      report("cfg_out_valid", 64'(cfg_out_valid));
      report("cfg_out_last", 64'(cfg_out_last));
      report("st_lane_lock", 64'(st_lane_lock));
      report("st_os_type", 64'(st_os_type));
      report("st_link_up", 64'(st_link_up));
      report("st_flit_lock", 64'(st_flit_lock));
      report("st_flush", 64'(st_flush));
      report("st_drop", 64'(st_drop));
    end
  end

  initial begin
    // pull rst_n low between edges, so that the asynchronous resets see it fall
    #100 rst_n = 1'b0;
    $display("rst_n low for %0d cycles", RESET_CYCLES);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge core_clk);

    // release and keep checking
    #(PERIOD / 4) rst_n = 1'b1;
    $display("rst_n released, checking %0d cycles", CHECK_CYCLES);
    repeat (CHECK_CYCLES) @(posedge core_clk);

    if (errors != 0) begin
      $error("%0d samples of unknown control outputs after reset", errors);
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
