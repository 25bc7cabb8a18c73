// Lockstep shadow of N1

`timescale 1ps/1fs

module rxa_n1_shadow (
  // inputs of the bench's margay_rxa (N0), driven into N1 as they are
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

  // outputs of the bench's margay_rxa (N0)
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
  input wire          cfg_out_last,
  input wire [107:0]  scan_out
);

  // N1's outputs
  wire [1023:0] n1_flit_data;
  wire          n1_flit_valid;
  wire [1:0]    n1_flit_link;
  wire          n1_flit_beat;
  wire [2:0]    n1_flit_cw_start;
  wire [2:0]    n1_flit_cw_end;
  wire [15:0]   n1_st_lane_lock;
  wire [47:0]   n1_st_os_type;
  wire [3:0]    n1_st_link_up;
  wire [3:0]    n1_st_flit_lock;
  wire [3:0]    n1_st_flush;
  wire [3:0]    n1_st_drop;
  wire          n1_cfg_in_ready;
  wire [31:0]   n1_cfg_out_data;
  wire          n1_cfg_out_valid;
  wire          n1_cfg_out_last;
  wire [107:0]  n1_scan_out;

  n1_margay_rxa u_n1 (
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
    .flit_data     (n1_flit_data),
    .flit_valid    (n1_flit_valid),
    .flit_ready    (flit_ready),
    .flit_link     (n1_flit_link),
    .flit_beat     (n1_flit_beat),
    .flit_cw_start (n1_flit_cw_start),
    .flit_cw_end   (n1_flit_cw_end),
    .st_lane_lock  (n1_st_lane_lock),
    .st_os_type    (n1_st_os_type),
    .st_link_up    (n1_st_link_up),
    .st_flit_lock  (n1_st_flit_lock),
    .st_flush      (n1_st_flush),
    .st_drop       (n1_st_drop),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_last   (cfg_in_last),
    .cfg_in_ready  (n1_cfg_in_ready),
    .cfg_out_data  (n1_cfg_out_data),
    .cfg_out_valid (n1_cfg_out_valid),
    .cfg_out_last  (n1_cfg_out_last),
    .cfg_out_ready (cfg_out_ready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (n1_scan_out)
  );

  // comparison state
  longint cycle;
  bit     functional;
  longint compared;
  longint paused;
  longint differing_edges;
  longint headers;
  bit     header_next;
  int     max_diffs;
  int     edge_diffs;

  initial begin
    cycle = 0;
    functional = 1'b1;
    compared = 0;
    paused = 0;
    differing_edges = 0;
    headers = 0;
    header_next = 1'b1;
    max_diffs = 1;
    void'($value$plusargs("lockstep_max_diffs=%d", max_diffs));
    $display("LOCKSTEP: %m runs n1_margay_rxa beside the N0 margay_rxa that it is bound to, every output compared at each rising core_clk edge");
  end

  // value as hex digits, the top digit first
  function automatic string hex(logic [1023:0] value, int width);
    string text;
    text = "";
    for (int i = (width + 3) / 4 - 1; i >= 0; i--) text = {text, $sformatf("%h", value[4 * i +: 4])};
    return text;
  endfunction

  function automatic void check(string port, logic [1023:0] n0_value, logic [1023:0] n1_value, int width);
    string where;
    if (n0_value === n1_value) return;
    where = "";
    if (width > 64) begin
      for (int i = 0; i < width / 8; i++) begin
        if (n0_value[8 * i +: 8] !== n1_value[8 * i +: 8]) begin
          where = $sformatf(" (first differing byte %0d: N0 %h, N1 %h)", i, n0_value[8 * i +: 8], n1_value[8 * i +: 8]);
          break;
        end
      end
    end
    $display("LOCKSTEP FAIL: %s differs at core_clk cycle %0d (%0.3f ns): N0 %0d'h%s, N1 %0d'h%s%s", port, cycle,
             $realtime / 1000.0, width, hex(n0_value, width), width, hex(n1_value, width), where);
    edge_diffs++;
  endfunction

  always @(posedge core_clk) begin
    // Compare in functional mode only, and again from a reset in functional mode on.
    if (scan_en !== 1'b0 || scan_mode !== 1'b0) begin
      if (functional)
        $display("LOCKSTEP: test mode (scan_en %b, scan_mode %b) at core_clk cycle %0d, comparison paused until rst_n is low in functional mode",
                 scan_en, scan_mode, cycle);
      functional = 1'b0;
    end else if (!functional && rst_n === 1'b0) begin
      functional = 1'b1;
      $display("LOCKSTEP: functional mode with rst_n low at core_clk cycle %0d, comparison resumes", cycle);
    end

    // Stop at the first packet that addresses SKIP_CFG, from which N1 may part from N0.
    if (rst_n !== 1'b1) begin
      header_next = 1'b1;
    end else if (cfg_in_valid === 1'b1 && cfg_in_ready === 1'b1) begin
      if (header_next) begin
        headers++;
        if (cfg_in_data[7:0] === 8'h0A) begin
          $display("LOCKSTEP FAIL: the stimulus addresses 8'h0A at core_clk cycle %0d (%0.3f ns), header %08h", cycle,
                   $realtime / 1000.0, cfg_in_data);
          $fatal(1, "lockstep stimulus on SKIP_CFG");
        end
      end
      header_next = (cfg_in_last === 1'b1);
    end

    if (!functional) begin
      paused++;
    end else begin
      edge_diffs = 0;
      compared++;
      check("flit_data", flit_data, n1_flit_data, 1024);
      check("flit_valid", flit_valid, n1_flit_valid, 1);
      check("flit_link", flit_link, n1_flit_link, 2);
      check("flit_beat", flit_beat, n1_flit_beat, 1);
      check("flit_cw_start", flit_cw_start, n1_flit_cw_start, 3);
      check("flit_cw_end", flit_cw_end, n1_flit_cw_end, 3);
      check("st_lane_lock", st_lane_lock, n1_st_lane_lock, 16);
      check("st_os_type", st_os_type, n1_st_os_type, 48);
      check("st_link_up", st_link_up, n1_st_link_up, 4);
      check("st_flit_lock", st_flit_lock, n1_st_flit_lock, 4);
      check("st_flush", st_flush, n1_st_flush, 4);
      check("st_drop", st_drop, n1_st_drop, 4);
      check("cfg_in_ready", cfg_in_ready, n1_cfg_in_ready, 1);
      check("cfg_out_data", cfg_out_data, n1_cfg_out_data, 32);
      check("cfg_out_valid", cfg_out_valid, n1_cfg_out_valid, 1);
      check("cfg_out_last", cfg_out_last, n1_cfg_out_last, 1);
      check("scan_out", scan_out, n1_scan_out, 108);
      if (edge_diffs > 0) begin
        differing_edges++;
        if (differing_edges >= max_diffs) begin
          $display("LOCKSTEP FAIL: N1 differs from N0 at core_clk cycle %0d (%0.3f ns) after %0d cycles compared, %0d differing edges",
                   cycle, $realtime / 1000.0, compared, differing_edges);
          $fatal(1, "lockstep difference between N0 and N1");
        end
      end
    end
    cycle++;
  end

  final begin
    $display("LOCKSTEP DONE: %0d core_clk cycles compared, %0d not compared (test mode until a reset), %0d packet headers taken, %0d differing edges",
             compared, paused, headers, differing_edges);
  end

endmodule
