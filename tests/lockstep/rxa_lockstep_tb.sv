// Lockstep bench

`timescale 1ps/1fs

module rxa_lockstep_tb;

  import rxa_model::*;
  import rxa_tb_env::*;
  import rxa_lockstep_env::*;

  // Keep the block outputs in an interface of their own. With one interface the
  // simulator re-evaluated the inputs on every output change and never settled.
  rxa_tb_if bus ();
  rxa_tb_watch_if pins ();
  lockstep_env env;

  // receive clocks
  logic [3:0] rxclk;

  // lane pins
  logic [63:0] rx_data [16];
  logic [15:0] rx_valid;

  // core-side inputs
  wire core_clk;
  wire rst_n;
  wire flit_ready;
  wire [31:0] cfg_in_data;
  wire cfg_in_valid;
  wire cfg_in_last;
  wire cfg_out_ready;
  wire scan_mode;

  // core-side outputs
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

  assign core_clk = bus.core_clk;
  assign rst_n = bus.rst_n;
  assign flit_ready = bus.flit_ready;
  assign cfg_in_data = bus.cfg_in_data;
  assign cfg_in_valid = bus.cfg_in_valid;
  assign cfg_in_last = bus.cfg_in_last;
  assign cfg_out_ready = bus.cfg_out_ready;
  assign scan_mode = bus.scan_mode;
  assign pins.flit_data = flit_data;
  assign pins.flit_valid = flit_valid;
  assign pins.flit_link = flit_link;
  assign pins.flit_beat = flit_beat;
  assign pins.flit_cw_start = flit_cw_start;
  assign pins.flit_cw_end = flit_cw_end;
  assign pins.st_lane_lock = st_lane_lock;
  assign pins.st_os_type = st_os_type;
  assign pins.st_link_up = st_link_up;
  assign pins.st_flit_lock = st_flit_lock;
  assign pins.st_flush = st_flush;
  assign pins.st_drop = st_drop;
  assign pins.cfg_in_ready = cfg_in_ready;
  assign pins.cfg_out_data = cfg_out_data;
  assign pins.cfg_out_valid = cfg_out_valid;
  assign pins.cfg_out_last = cfg_out_last;

  // scan shift held off
  logic scan_en;
  logic [107:0] scan_in;
  logic [107:0] scan_out;

  margay_rxa dut (
    .core_clk      (core_clk),
    .rxclk_q0      (rxclk[0]),
    .rxclk_q1      (rxclk[1]),
    .rxclk_q2      (rxclk[2]),
    .rxclk_q3      (rxclk[3]),
    .rst_n         (rst_n),
    .rx_l00_data   (rx_data[0]),
    .rx_l01_data   (rx_data[1]),
    .rx_l02_data   (rx_data[2]),
    .rx_l03_data   (rx_data[3]),
    .rx_l04_data   (rx_data[4]),
    .rx_l05_data   (rx_data[5]),
    .rx_l06_data   (rx_data[6]),
    .rx_l07_data   (rx_data[7]),
    .rx_l08_data   (rx_data[8]),
    .rx_l09_data   (rx_data[9]),
    .rx_l10_data   (rx_data[10]),
    .rx_l11_data   (rx_data[11]),
    .rx_l12_data   (rx_data[12]),
    .rx_l13_data   (rx_data[13]),
    .rx_l14_data   (rx_data[14]),
    .rx_l15_data   (rx_data[15]),
    .rx_l00_valid  (rx_valid[0]),
    .rx_l01_valid  (rx_valid[1]),
    .rx_l02_valid  (rx_valid[2]),
    .rx_l03_valid  (rx_valid[3]),
    .rx_l04_valid  (rx_valid[4]),
    .rx_l05_valid  (rx_valid[5]),
    .rx_l06_valid  (rx_valid[6]),
    .rx_l07_valid  (rx_valid[7]),
    .rx_l08_valid  (rx_valid[8]),
    .rx_l09_valid  (rx_valid[9]),
    .rx_l10_valid  (rx_valid[10]),
    .rx_l11_valid  (rx_valid[11]),
    .rx_l12_valid  (rx_valid[12]),
    .rx_l13_valid  (rx_valid[13]),
    .rx_l14_valid  (rx_valid[14]),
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

  rxa_tb_checker u_checker (
    .core_clk      (bus.core_clk),
    .rst_n         (bus.rst_n),
    .flit_data     (pins.flit_data),
    .flit_valid    (pins.flit_valid),
    .flit_ready    (bus.flit_ready),
    .flit_link     (pins.flit_link),
    .flit_beat     (pins.flit_beat),
    .flit_cw_start (pins.flit_cw_start),
    .flit_cw_end   (pins.flit_cw_end),
    .cfg_in_ready  (pins.cfg_in_ready),
    .cfg_out_data  (pins.cfg_out_data),
    .cfg_out_valid (pins.cfg_out_valid),
    .cfg_out_last  (pins.cfg_out_last),
    .cfg_out_ready (bus.cfg_out_ready)
  );

  // core clock
  initial begin
    real period_ns;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    bus.core_period_fs = longint'(period_ns * 1.0e6);
    bus.core_clk = 1'b0;
    forever begin
      #((bus.core_period_fs / 2) / 1000.0) bus.core_clk = 1'b1;
      #((bus.core_period_fs - bus.core_period_fs / 2) / 1000.0) bus.core_clk = 1'b0;
    end
  end

  // quad receive clocks and lane drivers
  for (genvar q = 0; q < 4; q++) begin : g_quad
    logic clock;
    logic [255:0] data;
    logic [3:0] valid;

    initial begin
      clock = 1'b0;
      data = '0;
      valid = '0;
      wait (bus.rx_period_fs[q] != 0);
      #((bus.rx_start_delay_fs[q] + 1) / 1000.0);
      forever begin
        if (bus.rx_stopped[q]) begin
          clock = 1'b0;
          wait (!bus.rx_stopped[q]);
          #((bus.rx_start_delay_fs[q] + 1) / 1000.0);
        end
        #((bus.rx_period_fs[q] / 2) / 1000.0) clock = 1'b1;
        #((bus.rx_period_fs[q] - bus.rx_period_fs[q] / 2) / 1000.0) clock = 1'b0;
      end
    end

    always @(posedge clock) begin
      bit word_valid;
      logic [63:0] word;
      longint now;
      now = longint'($realtime * 1000.0);
      env.rx_edges[q]++;
      env.rx_edge_fs[q] = now;
      for (int k = 0; k < 4; k++) begin
        if (valid[k]) env.lanes[4 * q + k].sampled(now);
        env.lanes[4 * q + k].next(word_valid, word);
        data[64 * k +: 64] <= word;
        valid[k] <= word_valid;
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_lane
      assign rx_data[4 * q + k] = data[64 * k +: 64];
      assign rx_valid[4 * q + k] = valid[k];
    end
    assign rxclk[q] = clock;
  end

  // Probes of B1's lanes: each edge of a lane's hunter, with the values that the edge samples
`define LOCKSTEP_HUNTER(Q, K) \
  always @(posedge dut.u_quad``Q.rx_clk) \
    hunter_edge(4 * Q + K, dut.u_quad``Q.g_lane[K].u_rx.u_hunter.start, dut.u_quad``Q.g_lane[K].u_rx.u_hunter.found, \
                dut.u_quad``Q.g_lane[K].u_rx.u_hunter.advance, dut.u_quad``Q.g_lane[K].u_rx.u_hunter.give_up, \
                dut.u_quad``Q.g_lane[K].u_rx.u_hunter.hit_offset, dut.u_quad``Q.g_lane[K].u_rx.u_hunter.hit_invert, \
                dut.u_quad``Q.g_lane[K].u_rx.u_hunter.marker_count);

  `LOCKSTEP_HUNTER(0, 0)
  `LOCKSTEP_HUNTER(0, 1)
  `LOCKSTEP_HUNTER(0, 2)
  `LOCKSTEP_HUNTER(0, 3)
  `LOCKSTEP_HUNTER(1, 0)
  `LOCKSTEP_HUNTER(1, 1)
  `LOCKSTEP_HUNTER(1, 2)
  `LOCKSTEP_HUNTER(1, 3)
  `LOCKSTEP_HUNTER(2, 0)
  `LOCKSTEP_HUNTER(2, 1)
  `LOCKSTEP_HUNTER(2, 2)
  `LOCKSTEP_HUNTER(2, 3)
  `LOCKSTEP_HUNTER(3, 0)
  `LOCKSTEP_HUNTER(3, 1)
  `LOCKSTEP_HUNTER(3, 2)
  `LOCKSTEP_HUNTER(3, 3)

  // Probes of B1's reads: an ordered-set word removed in the same read as the head in quad Q,
  // a read held at the low-water mark on link Q, the quad's ordered-set vote, and the head,
  // fill and boundary tags of each lane of quad Q. They share one process a quad, since a
  // process more would change the random seeds that the runs were written with.
`define LOCKSTEP_PARKED(Q, K) \
    parked_edge(4 * Q + K, dut.u_quad``Q.u_read.g_lane[K].u_read.parked, dut.u_quad``Q.u_read.g_lane[K].u_read.raddr, \
                dut.u_quad``Q.u_read.g_lane[K].u_read.fill, dut.u_quad``Q.g_lane[K].u_fifo.tag_boundary);

`define LOCKSTEP_READS(Q) \
  always @(posedge core_clk) begin \
    if (dut.u_quad``Q.u_read.read_go === 1'b1 && dut.u_quad``Q.u_read.skip_next === 1'b1) early_removals[Q]++; \
    if (dut.u_link_ctrl.link[Q].hold_now === 1'b1) low_holds[Q]++; \
    vote_edge(Q, dut.u_quad``Q.u_read.read_go, dut.u_quad``Q.u_read.head_os, dut.u_quad``Q.u_read.has_two, \
              dut.u_quad``Q.u_read.next_os, dut.u_quad``Q.u_read.raddr); \
    `LOCKSTEP_PARKED(Q, 0) \
    `LOCKSTEP_PARKED(Q, 1) \
    `LOCKSTEP_PARKED(Q, 2) \
    `LOCKSTEP_PARKED(Q, 3) \
  end

  `LOCKSTEP_READS(0)
  `LOCKSTEP_READS(1)
  `LOCKSTEP_READS(2)
  `LOCKSTEP_READS(3)

  // core-side checks and the ready inputs
  always @(posedge bus.core_clk) begin
    env.watch();
    bus.flit_ready <= env.next_flit_ready();
    bus.cfg_out_ready <= env.next_cfg_out_ready();
    bus.cycle <= bus.cycle + 1;
  end

  initial begin
    string test_name;
    int seed;

    // Start with rst_n high and pull it low before the first clock edge, so that the
    // asynchronous resets see a falling edge and act on a random start state.
    bus.rst_n = 1'b1;
    bus.cycle = 0;
    bus.flit_ready = 1'b1;
    bus.cfg_out_ready = 1'b1;
    scan_en = 1'b0;
    bus.scan_mode = 1'b0;
    scan_in = '0;

    // pick the test and its seed
    if (!$value$plusargs("test=%s", test_name)) test_name = "relock";
    seed = 1;
    foreach (test_name[i]) seed = seed * 31 + int'(test_name[i]);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d", test_name, seed);
    env = new(bus, pins, test_name);
    #100 bus.rst_n = 1'b0;

    // start the receive clocks at random phases
    for (int q = 0; q < 4; q++) bus.rx_start_delay_fs[q] = longint'($urandom_range(999)) * 1000;
    wait (bus.core_period_fs != 0);
    for (int q = 0; q < 4; q++) bus.rx_period_fs[q] = bus.core_period_fs;

    env.run_lockstep();
    $display("BENCH PASS");
    $finish;
  end

endmodule
