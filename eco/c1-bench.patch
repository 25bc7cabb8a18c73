--- a/model/rxa_model.sv
+++ b/model/rxa_model.sv
@@ -619,6 +619,14 @@
     int false_os_lanes[$];
     int false_os_word;
     logic [63:0] false_os_value;
+    int false_os_serial;
+
+    // planned ordered sets: one that cuts a flit, and the size of the next regular one
+    int cut_serial;
+    int cut_word;
+    int cut_skp_words;
+    int next_skp_serial;
+    int next_skp_words;
 
     function new(int id, int width, scoreboard board);
       this.id = id;
@@ -633,6 +641,9 @@
       this.corrupt_skp_end_lane = -1;
       this.corrupt_skp_lane = -1;
       this.false_os_word = -1;
+      this.false_os_serial = -1;
+      this.cut_serial = -1;
+      this.next_skp_serial = -1;
     endfunction
 
     function void attach(lane_stream lane);
@@ -712,6 +723,10 @@
       int count;
       logic [63:0] word;
       count = $urandom_range(skp_words_max, skp_words_min);
+      if (next_skp_serial >= 0 && serial == next_skp_serial + 1) begin
+        count = next_skp_words;
+        next_skp_serial = -1;
+      end
       for (int n = 0; n <= count; n++) begin
         foreach (lanes[j]) begin
           word = (n == count) ? SKP_END_WORD : SKP_WORD;
@@ -731,6 +746,7 @@
       logic [63:0] word;
       flit_record flit;
       int words;
+      bit planted;
       words = 32 / width;
       for (int i = 0; i < 64; i++) bytes[32 * i +: 32] = $urandom;
 
@@ -745,8 +761,9 @@
         end
       end
 
-      // plant a false ordered set in the data
-      if (false_os_word >= 0) begin
+      // plant a false ordered set in the data, in the flit asked for or the next one
+      planted = false_os_word >= 0 && (false_os_serial < 0 || false_os_serial == serial);
+      if (planted) begin
         foreach (false_os_lanes[i]) begin
           bytes = put_lane_word(bytes, width, false_os_lanes[i], false_os_word, false_os_value);
         end
@@ -755,11 +772,23 @@
       flit = new(id, width, serial, board.boards[id].epoch, bytes);
       flit.skp_before = skp_count;
       flit.first_word = lanes[0].words_pushed;
-      false_os_word = -1;
+      if (planted) begin
+        false_os_word = -1;
+        false_os_serial = -1;
+      end
       serial++;
       board.sent(flit);
       for (int n = 0; n < words; n++) begin
         if (gap_percent > 0 && $urandom_range(99) < gap_percent) gap_all(1);
+
+        // cut the flit with a SKP ordered set
+        if (flit.serial == cut_serial && n == cut_word) begin
+          for (int m = 0; m <= cut_skp_words; m++) begin
+            foreach (lanes[j]) lanes[j].push_word((m == cut_skp_words) ? SKP_END_WORD : SKP_WORD);
+          end
+          skp_count++;
+          cut_serial = -1;
+        end
         foreach (lanes[j]) begin
           lanes[j].push_word(lane_word(bytes, width, j, n),
                              (j == 0 && n == 0) ? flit : null,
@@ -767,6 +796,10 @@
         end
       end
       flits_to_skp--;
+
+      // hold the regular sets back until the planned one
+      if (next_skp_serial >= 0 && flit.serial >= next_skp_serial - 8 && flit.serial <= next_skp_serial)
+        flits_to_skp = next_skp_serial - flit.serial;
     endfunction
   endclass
 
--- a/tb/rxa_tb_env.sv
+++ b/tb/rxa_tb_env.sv
@@ -146,6 +146,10 @@
     longint flit_out [$];
     link_fill fill;
 
+    // flits of link 0 seen while a voted match is checked
+    bit vote_watch;
+    int vote_flits;
+
     function longint now_fs();
       return longint'($realtime * 1000.0);
     endfunction
@@ -168,6 +172,7 @@
       int latency;
       longint last_cycle;
       flit = board.deliver(beat0_link, beat0_data, pins.flit_data);
+      if (vote_watch && beat0_link == 0 && flit != null) vote_flits++;
       if (flit == null) begin
         fail(board.message);
         return;
@@ -2641,6 +2646,265 @@
       respin_flag_resets();
     endtask
 
+    // Restart the receive clocks so that each edge comes offset_ps after a core_clk edge.
+    // A restarted clock rises half a period after its start delay.
+    task place_rx_edges(int offset_ps);
+      longint start;
+      longint measured;
+      for (int q = 0; q < 4; q++) vif.rx_stopped[q] = 1'b1;
+      wait_cycles(5);
+      for (int q = 0; q < 4; q++) begin
+        vif.rx_start_delay_fs[q] = (longint'(offset_ps) * 1000 + vif.core_period_fs - vif.rx_period_fs[q] / 2) % vif.core_period_fs;
+        vif.rx_stopped[q] = 1'b0;
+      end
+      start = now_fs();
+      wait_cycles(4);
+      for (int q = 0; q < 4; q++) begin
+        measured = (rx_edge_fs[q] - start) % vif.core_period_fs;
+        if ((measured + 500) / 1000 != offset_ps)
+          fail($sformatf("receive edges of quad %0d come %0d fs after core_clk, %0d ps were set", q, measured, offset_ps));
+      end
+    endtask
+
+    // rst_n low for width_ps from fall_ps after a core_clk edge, with no core edge inside
+    task pulse_reset_between(int fall_ps, int width_ps);
+      wait_cycles(1);
+      #(fall_ps);
+      vif.rst_n = 1'b0;
+      reset_fall_cycle = vif.cycle;
+      steady = '0;
+      #1;
+      if (pins.flit_valid !== 1'b0 || pins.cfg_in_ready !== 1'b0 || pins.cfg_out_valid !== 1'b0)
+        fail($sformatf("rst_n fell and flit_valid %b, cfg_in_ready %b, cfg_out_valid %b did not follow at once",
+                       pins.flit_valid, pins.cfg_in_ready, pins.cfg_out_valid));
+      cfg_abort = 1'b1;
+      board.clear();
+      regs.reset();
+      response_words.delete();
+      response_cycles.delete();
+      #(width_ps - 1);
+      if (vif.cycle != reset_fall_cycle) fail("a core_clk edge came while rst_n was low");
+      vif.rst_n = 1'b1;
+      reset_rise_cycle = vif.cycle;
+
+      // every receive domain restarts on the reset settings
+      restart_quads(4'hF);
+      for (int k = 0; k < 4; k++) begin
+        count_clear_lo[k] = reset_fall_cycle;
+        count_clear_hi[k] = reset_rise_cycle + 16;
+      end
+      events_lo_previous = reset_fall_cycle;
+      events_hi_previous = reset_rise_cycle + 16;
+      events_previous = '0;
+      links_known = 4'b0001;
+    endtask
+
+    // Every lane forced to the wrong polarity while the far ends train, then a 33 ps rst_n
+    // pulse between two core_clk edges. The receive domains must leave it on the reset
+    // settings and lock with the polarity of their markers.
+    task short_reset_round(int offset_ps);
+      logic [31:0] polarity;
+      logic [31:0] value;
+      logic [31:0] expected;
+      longint first;
+      longint last;
+      logic [7:0] registers [$];
+
+      phase($sformatf("receive edges %0d ps after core_clk, every lane forced to the wrong polarity", offset_ps));
+      steady = '0;
+      for (int k = 0; k < 4; k++) board.boards[k].required_epoch = board.boards[k].epoch + 1;
+      hold_quads(4'hF);
+      place_rx_edges(offset_ps);
+      randomize_lanes(0, 63);
+      polarity = '0;
+      for (int l = 0; l < 16; l++) begin
+        polarity[l] = 1'b1;
+        polarity[16 + l] = ~lanes[l].inverted;
+      end
+      regs.polarity = polarity;
+      cfg_write(REG_POLARITY, polarity);
+      release_quads(4'hF);
+      cfg_write(REG_LINK_CFG, 32'h0000_0004);
+      setup_links(4, 4'h0);
+      for (int k = 0; k < 4; k++) begin
+        sources[k].marker_spacing = regs.interval();
+        sources[k].train();
+      end
+
+      // train, then send flits, with no lane locked
+      for (int i = 0; i < 2500; i++) begin
+        @(posedge vif.core_clk);
+        if (i == 400) for (int k = 0; k < 4; k++) start_data(k);
+        if (pins.st_lane_lock !== 16'h0) begin
+          fail($sformatf("lanes %b locked with their polarity forced to the wrong value", pins.st_lane_lock));
+          return;
+        end
+      end
+
+      phase("rst_n low for 33 ps from 5 ps after a core_clk edge");
+      pulse_reset_between(5, 33);
+      first_access(REG_POLARITY);
+
+      // every register at its reset value
+      registers = '{REG_ID, REG_LINK_CFG, REG_SOFT_RESET, REG_RX_CFG, REG_POLARITY, REG_CFG_ERRORS,
+                    REG_STATUS, REG_LINK_COUNT, REG_LINK_COUNT + 8'd1, REG_LINK_COUNT + 8'd2, REG_LINK_COUNT + 8'd3};
+      foreach (registers[i]) begin
+        cfg_read(registers[i], value, first, last);
+        if (!regs.known(registers[i], expected)) expected = '0;
+        if (value !== expected)
+          fail($sformatf("register %02h reads %08h after the short rst_n pulse, expected %08h", registers[i], value, expected));
+      end
+      check_events();
+      if (events_value !== '0) fail($sformatf("EVENTS reads %08h after the short rst_n pulse", events_value));
+
+      phase("four x4 links trained again on the reset settings");
+      cfg_write(REG_LINK_CFG, 32'h0000_0004);
+      setup_links(4, 4'h0);
+      for (int k = 0; k < 4; k++) begin
+        sources[k].marker_spacing = regs.interval();
+        sources[k].train();
+      end
+      wait_lock(16'hFFFF, 0);
+      for (int k = 0; k < 4; k++) start_data(k);
+      wait_flit_lock(4'b1111, 400 + 2 * regs.interval());
+      if (pins.st_link_up !== 4'b1111) fail($sformatf("links %b are down after training", ~pins.st_link_up));
+      links_known = 4'b1111;
+      steady = 4'b1111;
+      wait_cycles(150);
+      drain(4'b1111, 300);
+      for (int k = 0; k < 4; k++) check_link_count(k);
+      check_events();
+    endtask
+
+    task run_short_reset();
+      short_reset_round(117);
+      short_reset_round(844);
+      short_reset_round($urandom_range(843, 118));
+    endtask
+
+    // A SKP ordered set before word 3 of flit 537 flushes link 2 of x8 + x8, and link lane 6
+    // carries a TS1 match in the given word of a later flit. The regular set of 6 SKP words
+    // follows flit 540. From the release on, no flit may pair lanes of different flits.
+    task ts_after_flush(int serial, int word);
+      int k;
+      int lane;
+      int flushes;
+      int consumed;
+      int delivered;
+      int waited;
+      k = 2;
+      lane = 6;
+
+      phase("x8 + x8 streaming without skew");
+      regs.rx_cfg = 32'h0000_0804;
+      randomize_lanes(0, 63);
+      bring_up(1, 4'h0, 4'b0101, 0);
+      for (int i = 0; i < 4; i += 2) begin
+        sources[i].skp_min = 8;
+        sources[i].skp_max = 24;
+      end
+
+      // plan the cut, the next regular set and the TS1 match
+      sources[k].cut_serial = 537;
+      sources[k].cut_word = 3;
+      sources[k].cut_skp_words = $urandom_range(8, 1);
+      sources[k].next_skp_serial = 540;
+      sources[k].next_skp_words = 6;
+      sources[k].false_os_lanes = '{lane};
+      sources[k].false_os_word = word;
+      sources[k].false_os_serial = serial;
+      sources[k].false_os_value = {$urandom, 16'($urandom), TS1_SYMBOL, TS1_SYMBOL};
+      while (sources[k].serial < 530) wait_cycles(1);
+
+      phase($sformatf("%0d SKP words inside flit 537 of link %0d, TS1 match in link lane %0d of flit %0d word %0d",
+                      sources[k].cut_skp_words, k, lane, serial, word));
+      steady = 4'b0001;
+      board.boards[k].required_epoch = board.boards[k].epoch + 1;
+      flushes = flush_count[k];
+      waited = 0;
+      while (flush_count[k] == flushes) begin
+        wait_cycles(1);
+        waited++;
+        if (waited > 400) begin
+          fail($sformatf("a flit boundary inside flit 537 did not flush link %0d", k));
+          return;
+        end
+      end
+      consumed = board.boards[k].delivered + board.boards[k].lost;
+      $display("  link %0d flushed at cycle %0d, flit %0d was the last to leave", k, vif.cycle, consumed - 1);
+
+      // every flit from the release on must be whole, and a second flush is allowed
+      wait_flit_lock(4'b1 << k, 400);
+      delivered = board.boards[k].delivered;
+      for (waited = 0; waited < 100 && board.boards[k].delivered == delivered; waited++) wait_cycles(1);
+      consumed = board.boards[k].delivered + board.boards[k].lost;
+      $display("  link %0d released, flit %0d the first to leave, %0d flits lost", k, consumed - 1, board.boards[k].lost);
+      recover(k);
+      steady = 4'b0101;
+      wait_cycles(300);
+      drain(4'b0101, 300);
+      check_link_count(0);
+      check_link_count(k);
+      check_events();
+    endtask
+
+    task run_ts_data();
+      ts_after_flush(540, 2);
+    endtask
+
+    task run_ts_boundary();
+      ts_after_flush(541, 0);
+    endtask
+
+    // Plant a TS1 match in the given link lanes and word of one flit of link 0. With after_skp
+    // set the flit is the first after a regular SKP set, otherwise the next regular set
+    // follows four flits later. Every flit must leave whole, and a flush is allowed.
+    task ts_vote_case(int bifurcation, int link_lanes [$], int word, bit after_skp);
+      int serial;
+      int flushes;
+      phase($sformatf("bifurcation %0d, TS1 match on link lanes %p, word %0d, after a SKP set %0d",
+                      bifurcation, link_lanes, word, after_skp));
+      regs.rx_cfg = 32'h0000_0804;
+      randomize_lanes(0, 63);
+      bring_up(bifurcation, 4'h0, 4'b0001, 4);
+      sources[0].skp_min = 8;
+      sources[0].skp_max = 24;
+      wait_cycles(200);
+
+      // plan the match and the regular set around it
+      serial = sources[0].serial + 20;
+      sources[0].next_skp_serial = after_skp ? serial - 1 : serial + 4;
+      sources[0].next_skp_words = 4;
+      sources[0].false_os_lanes = link_lanes;
+      sources[0].false_os_word = word;
+      sources[0].false_os_serial = serial;
+      sources[0].false_os_value = {$urandom, 16'($urandom), TS1_SYMBOL, TS1_SYMBOL};
+      steady = '0;
+      board.boards[0].required_epoch = board.boards[0].epoch + 1;
+      flushes = flush_count[0];
+      vote_flits = 0;
+      vote_watch = 1'b1;
+      while (sources[0].serial <= serial) wait_cycles(1);
+      wait_cycles(400);
+      vote_watch = 1'b0;
+      $display("ts_vote: %0d whole flits and %0d flushes of link 0 in 400 cycles after flit %0d",
+               vote_flits, flush_count[0] - flushes, serial);
+      if (vote_flits == 0 && flush_count[0] == flushes) fail("link 0 delivered no flit and was not flushed after the match");
+
+      // recover and drain as the other runs do
+      if (pins.st_flit_lock[0] !== 1'b1 || flush_count[0] != flushes) recover(0);
+      wait_cycles(100);
+      drain(4'b0001, 300);
+    endtask
+
+    // Three or four lanes of a quad carrying a match at the same word win the quad vote
+    task run_ts_vote();
+      ts_vote_case(4, '{0, 1, 3}, 3, 1'b0);
+      ts_vote_case(4, '{0, 1, 2, 3}, 3, 1'b0);
+      ts_vote_case(4, '{0, 1, 3}, 0, 1'b1);
+      ts_vote_case(0, '{4, 5, 7}, 1, 1'b0);
+    endtask
+
     function new(virtual rxa_tb_if vif, virtual rxa_tb_watch_if pins, string test_name);
       this.vif = vif;
       this.pins = pins;
@@ -2710,6 +2974,10 @@
         "flush": run_flush();
         "idle": run_idle();
         "respin": run_respin();
+        "short_reset": run_short_reset();
+        "ts_data": run_ts_data();
+        "ts_boundary": run_ts_boundary();
+        "ts_vote": run_ts_vote();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
 
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -20,6 +20,10 @@
   "+test=flush"
   "+test=idle"
   "+test=respin"
+  "+test=short_reset"
+  "+test=ts_data"
+  "+test=ts_boundary"
+  "+test=ts_vote"
 )
 if [ $# -gt 0 ]; then
   runs=("$@")
