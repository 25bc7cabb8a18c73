// Lockstep shadow of C0

`timescale 1ps/1fs

module rxa_lockstep_shadow (
  // inputs of the bench's margay_rxa (B1), driven into C0 as they are
  input wire          core_clk,
  input wire          rxclk_q0,
  input wire          rxclk_q1,
  input wire          rxclk_q2,
  input wire          rxclk_q3,
  input wire          rst_n,
  input wire [63:0]   rx_l00_data,
  input wire [63:0]   rx_l01_data,
  input wire [63:0]   rx_l02_data,
  input wire [63:0]   rx_l03_data,
  input wire [63:0]   rx_l04_data,
  input wire [63:0]   rx_l05_data,
  input wire [63:0]   rx_l06_data,
  input wire [63:0]   rx_l07_data,
  input wire [63:0]   rx_l08_data,
  input wire [63:0]   rx_l09_data,
  input wire [63:0]   rx_l10_data,
  input wire [63:0]   rx_l11_data,
  input wire [63:0]   rx_l12_data,
  input wire [63:0]   rx_l13_data,
  input wire [63:0]   rx_l14_data,
  input wire [63:0]   rx_l15_data,
  input wire          rx_l00_valid,
  input wire          rx_l01_valid,
  input wire          rx_l02_valid,
  input wire          rx_l03_valid,
  input wire          rx_l04_valid,
  input wire          rx_l05_valid,
  input wire          rx_l06_valid,
  input wire          rx_l07_valid,
  input wire          rx_l08_valid,
  input wire          rx_l09_valid,
  input wire          rx_l10_valid,
  input wire          rx_l11_valid,
  input wire          rx_l12_valid,
  input wire          rx_l13_valid,
  input wire          rx_l14_valid,
  input wire          rx_l15_valid,
  input wire          flit_ready,
  input wire [31:0]   cfg_in_data,
  input wire          cfg_in_valid,
  input wire          cfg_in_last,
  input wire          cfg_out_ready,
  input wire          scan_en,
  input wire          scan_mode,
  input wire [107:0]  scan_in,

  // outputs of the bench's margay_rxa (B1)
  input wire [1023:0] flit_data,
  input wire          flit_valid,
  input wire [1:0]    flit_link,
  input wire          flit_beat,
  input wire [2:0]    flit_cw_start,
  input wire [2:0]    flit_cw_end,
  input wire [15:0]   st_lane_lock,
  input wire [47:0]   st_os_type,
  input wire [3:0]    st_link_up,
  input wire [3:0]    st_flit_lock,
  input wire [3:0]    st_flush,
  input wire [3:0]    st_drop,
  input wire          cfg_in_ready,
  input wire [31:0]   cfg_out_data,
  input wire          cfg_out_valid,
  input wire          cfg_out_last
);

  // C0's outputs
  wire [1023:0] c0_flit_data;
  wire          c0_flit_valid;
  wire [1:0]    c0_flit_link;
  wire          c0_flit_beat;
  wire [2:0]    c0_flit_cw_start;
  wire [2:0]    c0_flit_cw_end;
  wire [15:0]   c0_st_lane_lock;
  wire [47:0]   c0_st_os_type;
  wire [3:0]    c0_st_link_up;
  wire [3:0]    c0_st_flit_lock;
  wire [3:0]    c0_st_flush;
  wire [3:0]    c0_st_drop;
  wire          c0_cfg_in_ready;
  wire [31:0]   c0_cfg_out_data;
  wire          c0_cfg_out_valid;
  wire          c0_cfg_out_last;
  wire [107:0]  c0_scan_out;

  c0_margay_rxa u_c0 (
    .core_clk      (core_clk),
    .rxclk_q0      (rxclk_q0),
    .rxclk_q1      (rxclk_q1),
    .rxclk_q2      (rxclk_q2),
    .rxclk_q3      (rxclk_q3),
    .rst_n         (rst_n),
    .rx_l00_data   (rx_l00_data),
    .rx_l01_data   (rx_l01_data),
    .rx_l02_data   (rx_l02_data),
    .rx_l03_data   (rx_l03_data),
    .rx_l04_data   (rx_l04_data),
    .rx_l05_data   (rx_l05_data),
    .rx_l06_data   (rx_l06_data),
    .rx_l07_data   (rx_l07_data),
    .rx_l08_data   (rx_l08_data),
    .rx_l09_data   (rx_l09_data),
    .rx_l10_data   (rx_l10_data),
    .rx_l11_data   (rx_l11_data),
    .rx_l12_data   (rx_l12_data),
    .rx_l13_data   (rx_l13_data),
    .rx_l14_data   (rx_l14_data),
    .rx_l15_data   (rx_l15_data),
    .rx_l00_valid  (rx_l00_valid),
    .rx_l01_valid  (rx_l01_valid),
    .rx_l02_valid  (rx_l02_valid),
    .rx_l03_valid  (rx_l03_valid),
    .rx_l04_valid  (rx_l04_valid),
    .rx_l05_valid  (rx_l05_valid),
    .rx_l06_valid  (rx_l06_valid),
    .rx_l07_valid  (rx_l07_valid),
    .rx_l08_valid  (rx_l08_valid),
    .rx_l09_valid  (rx_l09_valid),
    .rx_l10_valid  (rx_l10_valid),
    .rx_l11_valid  (rx_l11_valid),
    .rx_l12_valid  (rx_l12_valid),
    .rx_l13_valid  (rx_l13_valid),
    .rx_l14_valid  (rx_l14_valid),
    .rx_l15_valid  (rx_l15_valid),
    .flit_data     (c0_flit_data),
    .flit_valid    (c0_flit_valid),
    .flit_ready    (flit_ready),
    .flit_link     (c0_flit_link),
    .flit_beat     (c0_flit_beat),
    .flit_cw_start (c0_flit_cw_start),
    .flit_cw_end   (c0_flit_cw_end),
    .st_lane_lock  (c0_st_lane_lock),
    .st_os_type    (c0_st_os_type),
    .st_link_up    (c0_st_link_up),
    .st_flit_lock  (c0_st_flit_lock),
    .st_flush      (c0_st_flush),
    .st_drop       (c0_st_drop),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_last   (cfg_in_last),
    .cfg_in_ready  (c0_cfg_in_ready),
    .cfg_out_data  (c0_cfg_out_data),
    .cfg_out_valid (c0_cfg_out_valid),
    .cfg_out_last  (c0_cfg_out_last),
    .cfg_out_ready (cfg_out_ready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (c0_scan_out)
  );

  // comparison state
  longint cycle;
  bit     functional;
  longint compared;
  longint flit_compared;
  longint cfg_compared;
  longint paused;
  longint differing_edges;
  int     max_diffs;
  int     edge_diffs;
  bit     test_mode_too;

  initial begin
    cycle = 0;
    functional = 1'b1;
    compared = 0;
    flit_compared = 0;
    cfg_compared = 0;
    paused = 0;
    differing_edges = 0;
    max_diffs = 1;
    void'($value$plusargs("lockstep_max_diffs=%d", max_diffs));
    test_mode_too = $test$plusargs("lockstep_test_mode");
    $display("LOCKSTEP: %m runs c0_margay_rxa beside the B1 margay_rxa that it is bound to, outputs compared at each rising core_clk edge");
  end

  // value as hex digits, the top digit first
  function automatic string hex(logic [1023:0] value, int width);
    string text;
    text = "";
    for (int i = (width + 3) / 4 - 1; i >= 0; i--) text = {text, $sformatf("%h", value[4 * i +: 4])};
    return text;
  endfunction

  function automatic void check(string port, logic [1023:0] b1_value, logic [1023:0] c0_value, int width);
    string where;
    if (b1_value === c0_value) return;
    where = "";
    if (width > 64) begin
      for (int i = 0; i < width / 8; i++) begin
        if (b1_value[8 * i +: 8] !== c0_value[8 * i +: 8]) begin
          where = $sformatf(" (first differing byte %0d: B1 %h, C0 %h)", i, b1_value[8 * i +: 8], c0_value[8 * i +: 8]);
          break;
        end
      end
    end
    $display("LOCKSTEP FAIL: %s differs at core_clk cycle %0d (%0.3f ns): B1 %0d'h%s, C0 %0d'h%s%s", port, cycle,
             $realtime / 1000.0, width, hex(b1_value, width), width, hex(c0_value, width), where);
    edge_diffs++;
  endfunction

  always @(posedge core_clk) begin
    // Compare in functional mode only. After test mode the two may differ until a reset
    // in functional mode has brought both back.
    if ((scan_en !== 1'b0 || scan_mode !== 1'b0) && !test_mode_too) begin
      if (functional)
        $display("LOCKSTEP: test mode (scan_en %b, scan_mode %b) at core_clk cycle %0d, comparison paused until rst_n is low in functional mode",
                 scan_en, scan_mode, cycle);
      functional = 1'b0;
    end else if (!functional && rst_n === 1'b0) begin
      functional = 1'b1;
      $display("LOCKSTEP: functional mode with rst_n low at core_clk cycle %0d, comparison resumes", cycle);
    end

    if (!functional) begin
      paused++;
    end else begin
      edge_diffs = 0;
      compared++;

      // compared in every cycle
      check("flit_valid", flit_valid, c0_flit_valid, 1);
      check("cfg_in_ready", cfg_in_ready, c0_cfg_in_ready, 1);
      check("cfg_out_valid", cfg_out_valid, c0_cfg_out_valid, 1);
      check("st_lane_lock", st_lane_lock, c0_st_lane_lock, 16);
      check("st_os_type", st_os_type, c0_st_os_type, 48);
      check("st_link_up", st_link_up, c0_st_link_up, 4);
      check("st_flit_lock", st_flit_lock, c0_st_flit_lock, 4);
      check("st_flush", st_flush, c0_st_flush, 4);
      check("st_drop", st_drop, c0_st_drop, 4);

      // compared while B1 offers a beat (a flit_valid difference is reported above)
      if (flit_valid !== 1'b0) begin
        flit_compared++;
        check("flit_data", flit_data, c0_flit_data, 1024);
        check("flit_link", flit_link, c0_flit_link, 2);
        check("flit_beat", flit_beat, c0_flit_beat, 1);
        check("flit_cw_start", flit_cw_start, c0_flit_cw_start, 3);
        check("flit_cw_end", flit_cw_end, c0_flit_cw_end, 3);
      end

      // compared while B1 offers a response word
      if (cfg_out_valid !== 1'b0) begin
        cfg_compared++;
        check("cfg_out_data", cfg_out_data, c0_cfg_out_data, 32);
        check("cfg_out_last", cfg_out_last, c0_cfg_out_last, 1);
      end

      if (edge_diffs > 0) begin
        differing_edges++;
        if (differing_edges >= max_diffs) begin
          $display("LOCKSTEP FAIL: C0 differs from B1 at core_clk cycle %0d (%0.3f ns) after %0d cycles compared, %0d differing edges",
                   cycle, $realtime / 1000.0, compared, differing_edges);
          $fatal(1, "lockstep difference between B1 and C0");
        end
      end
    end
    cycle++;
  end

  final begin
    $display("LOCKSTEP DONE: %0d core_clk cycles compared, %0d not compared (test mode until a reset), flit_valid high in %0d, cfg_out_valid high in %0d, %0d differing edges",
             compared, paused, flit_compared, cfg_compared, differing_edges);
  end

endmodule
