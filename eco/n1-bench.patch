--- a/model/rxa_model.sv
+++ b/model/rxa_model.sv
@@ -37,6 +37,7 @@
   localparam logic [7:0] REG_LINK_COUNT = 8'h10;
   localparam logic [7:0] REG_CFG_ERRORS = 8'h14;
   localparam logic [7:0] REG_EVENTS = 8'h18;
+  localparam logic [7:0] REG_SKIP_CFG = 8'h0A;
 
   localparam logic [31:0] ID_VALUE = 32'h4D52_5841;
   localparam logic [31:0] RX_CFG_RESET = 32'h0000_2004;
@@ -50,6 +51,21 @@
   localparam int FILL_HIGH_WORDS = 24;
   localparam int BACKLOG_LIMIT = FILL_HIGH_WORDS + 1 - FILL_LOW_WORDS;
 
+  // N1's removal threshold in SKIP_CFG, reset to B1's mark
+  localparam int SKIP_CFG_RESET = FILL_HIGH_WORDS;
+  localparam int SKIP_MIN = 22;
+  localparam int SKIP_MAX = 51;
+
+  // Words that a fill may gain above the threshold before a removal brings it back: the loop
+  // from the flag to the read pointer, and the drift over the longest SKP interval at +300 ppm.
+  localparam int REMOVAL_LOOP_WORDS = 4;
+  localparam int DRIFT_WORDS = 1;
+
+  // A write of SKIP_CFG taken at edge W shows as st_flush of a parked lane that is already
+  // above the new threshold at edge W + 6: the fill flags of W + 4, the st_flush register
+  // at W + 5, and the bench's sample at the next edge.
+  localparam int TIMEOUT_AFTER_WRITE = 6;
+
   // A fill reaches the read three cycles later: the flag register, the top's command
   // register and the quad's input register.
   localparam int FLAG_DELAY = 3;
@@ -91,12 +107,21 @@
   endfunction
 
   // registered fill flag of a lane that held this many words in the cycle before
-  function automatic bit fill_flag(int fill);
-    return fill > FILL_HIGH_WORDS;
+  function automatic bit fill_flag(int fill, int threshold = FILL_HIGH_WORDS);
+    return fill > threshold;
+  endfunction
+
+  // highest fill that a lane may reach under a threshold, in the read side's words
+  function automatic int fill_ceiling(int threshold);
+    return threshold + 1 + REMOVAL_LOOP_WORDS + DRIFT_WORDS;
+  endfunction
+
+  function automatic bit skip_in_range(logic [31:0] data);
+    return data[5:0] >= SKIP_MIN && data[5:0] <= SKIP_MAX;
   endfunction
 
   // words of an ordered set that the reads remove, with the fill steady before the set
-  function automatic int skp_removed(int fill, int set_words);
+  function automatic int skp_removed(int fill, int set_words, int threshold = FILL_HIGH_WORDS);
     int fills [$];
     int left;
     int removed;
@@ -109,7 +134,7 @@
     // word. A word arrives in every cycle, so only a removal lowers the fill.
     for (int read = 0; left > 0; read++) begin
       if (read > 0) left--;
-      drop = left > 0 && fill_flag(fills[0]);
+      drop = left > 0 && fill_flag(fills[0], threshold);
       if (drop) begin
         left--;
         removed++;
@@ -782,6 +807,7 @@
     logic [31:0] soft_reset;
     logic [31:0] rx_cfg;
     logic [31:0] polarity;
+    logic [31:0] skip_cfg;
     int cfg_errors;
 
     function new();
@@ -793,6 +819,7 @@
       soft_reset = '0;
       rx_cfg = RX_CFG_RESET;
       polarity = '0;
+      skip_cfg = SKIP_CFG_RESET;
       cfg_errors = 0;
     endfunction
 
@@ -800,7 +827,7 @@
       case (address)
         REG_ID, REG_LINK_CFG, REG_SOFT_RESET, REG_RX_CFG, REG_POLARITY, REG_STATUS,
         REG_LINK_COUNT, REG_LINK_COUNT + 8'd1, REG_LINK_COUNT + 8'd2, REG_LINK_COUNT + 8'd3,
-        REG_CFG_ERRORS, REG_EVENTS: return 1'b1;
+        REG_CFG_ERRORS, REG_EVENTS, REG_SKIP_CFG: return 1'b1;
         default: return 1'b0;
       endcase
     endfunction
@@ -814,6 +841,7 @@
       if (opcode == OP_READ && words.size() == 1) return PACKET_READ;
       if (opcode == OP_WRITE && words.size() == 2) begin
         if (address == REG_LINK_CFG && words[1][2:0] > 3'd4) return PACKET_MALFORMED;
+        if (address == REG_SKIP_CFG && !skip_in_range(words[1])) return PACKET_MALFORMED;
         return PACKET_WRITE;
       end
       return PACKET_MALFORMED;
@@ -825,6 +853,7 @@
         REG_SOFT_RESET: soft_reset = data & 32'h0000_000F;
         REG_RX_CFG: rx_cfg = data & 32'h0000_FF0F;
         REG_POLARITY: polarity = data;
+        REG_SKIP_CFG: skip_cfg = data & 32'h0000_003F;
         REG_CFG_ERRORS: cfg_errors = 0;
         default: ;
       endcase
@@ -838,6 +867,7 @@
         REG_SOFT_RESET: value = soft_reset;
         REG_RX_CFG: value = rx_cfg;
         REG_POLARITY: value = polarity;
+        REG_SKIP_CFG: value = skip_cfg;
         REG_CFG_ERRORS: value = cfg_errors;
         default: begin
           value = '0;
@@ -859,6 +889,10 @@
     function int interval();
       return marker_interval(rx_cfg);
     endfunction
+
+    function int threshold();
+      return int'(skip_cfg[5:0]);
+    endfunction
   endclass
 
   // Elastic fill of a link whose lanes have no skew and whose receive clocks run with
@@ -868,6 +902,7 @@
   class link_fill;
     int words;
     int anchor_latency;
+    int threshold = FILL_HIGH_WORDS;
 
     // With the clocks back in step after a slow spell, every lane rests at the least fill
     // that does not hold the reads.
@@ -887,7 +922,7 @@
     // take an ordered set at the current fill and return the words removed
     function int skp_set(int set_words);
       int removed;
-      removed = skp_removed(words, set_words);
+      removed = skp_removed(words, set_words, threshold);
       words -= removed;
       return removed;
     endfunction
--- a/tb/rxa_tb_env.sv
+++ b/tb/rxa_tb_env.sv
@@ -81,6 +81,9 @@
     // status state
     logic [3:0] steady;
     logic [3:0] drops_allowed;
+
+    // link lane that bring_up puts alone ahead of the others, -1 for none
+    int lead_lane = -1;
     longint flush_log [4][$];
     longint drop_log [4][$];
     int flush_count [4];
@@ -708,6 +711,7 @@
         for (int j = 0; j < sources[k].width; j++) begin
           skew = (max_skew > 0) ? $urandom_range(max_skew) : 0;
           if (j == 0 && max_skew > 0) skew = max_skew;
+          if (lead_lane >= 0 && max_skew > 0) skew = (j == lead_lane) ? 0 : max_skew;
           sources[k].skew(j, skew);
         end
         sources[k].train();
@@ -2641,6 +2645,431 @@
       respin_flag_resets();
     endtask
 
+    // lanes by which the earliest lane of a link leads link lane 0, the latest after bring_up
+    function int early_lead(int k);
+      int least;
+      least = sources[k].lanes[0].skew_words;
+      foreach (sources[k].lanes[j]) if (sources[k].lanes[j].skew_words < least) least = sources[k].lanes[j].skew_words;
+      return sources[k].lanes[0].skew_words - least;
+    endfunction
+
+    // One end of the threshold range at +300 or -300 ppm. Link lane 0 comes 16 words after
+    // the others, so the early lanes park near the threshold and a short steer puts them at
+    // it. The model follows lane 0, whose fill the latency gives, under the threshold less
+    // the lead.
+    task skip_end(int threshold, int ppm, int link = 1, int quad_lane = -1);
+      int k;
+      logic [3:0] reverse;
+      int lead;
+      int flushes;
+      int found;
+      int sets;
+      int early;
+      int set_words;
+      int removed;
+      int expected;
+      int backlog;
+      int worst [3];
+      k = link;
+      worst = '{0, 0, 0};
+
+      // bring the link up at the threshold under test
+      phase($sformatf("x4 link %0d released at a threshold of %0d with link lane 0 16 words late", k, threshold));
+      for (int q = 0; q < 4; q++) vif.rx_period_fs[q] = vif.core_period_fs;
+      regs.rx_cfg = 32'h0000_0804;
+      randomize_lanes(0, 63);
+      steady = '0;
+      hold_quads(4'hF);
+      cfg_write(REG_SKIP_CFG, 32'(threshold));
+      wait_cycles(20);
+      flushes = flush_count[k];
+      reverse = 4'($urandom);
+
+      // Put the quad lane under test alone 16 words ahead. It must not be link lane 0, which
+      // the model follows, so the link is reversed where that lane would be link lane 0.
+      if (quad_lane >= 0) begin
+        if (physical_lane(k, 4, 0, reverse[k]) % 4 == quad_lane) reverse[k] = ~reverse[k];
+        for (int j = 1; j < 4; j++) if (physical_lane(k, 4, j, reverse[k]) % 4 == quad_lane) lead_lane = j;
+        phase($sformatf("quad %0d lane %0d alone ahead as link lane %0d", k, quad_lane, lead_lane));
+      end
+      bring_up(4, reverse, 4'b1 << k, 16);
+      lead_lane = -1;
+      lead = early_lead(k);
+      if (flush_count[k] != flushes)
+        fail($sformatf("link %0d was flushed while its lanes parked %0d words apart at a threshold of %0d", k, lead, threshold));
+
+      // place the early lanes at the threshold, or one word above it for a slow clock
+      fill = new();
+      fill.threshold = threshold - lead;
+      anchor_fill(k);
+      steer_fill(k, threshold - lead + ((ppm < 0) ? 1 : 0));
+      if (ppm < 0) clear_phase(k);
+
+      phase($sformatf("x4 link %0d at %0d ppm, early lanes at %0d words, lane 0 at %0d", k, ppm, fill.words + lead, fill.words));
+      sources[k].skp_min = 1;
+      sources[k].skp_max = 3;
+      sources[k].flits_to_skp = 1;
+      watch_fill(k);
+      set_rx_ppm(link_quads(k), ppm);
+      wait_removal(k, 5000, found);
+      if (found < 0) return;
+      collect_flits(found + 40, 800);
+      set_rx_ppm(link_quads(k), 0);
+
+      // count the ordered sets that passed at the threshold with nothing removed
+      sets = 0;
+      for (int i = 1; i < found; i++) begin
+        if (flit_skp[i] > flit_skp[i - 1] && fill.words_at(flit_latency[i - 1]) + lead == threshold
+            && fill.words_at(flit_latency[i]) + lead == threshold) sets++;
+      end
+      if (ppm > 0 && sets == 0) fail($sformatf("no ordered set passed link %0d with its early lanes at %0d words", k, threshold));
+      if (ppm < 0 && found != 1 && flit_skp[found - 1] > flit_skp[0])
+        fail($sformatf("link %0d let an ordered set pass at %0d words without a removal", k, threshold + 1));
+
+      // compare the first removal with the model
+      early = fill.words_at(flit_latency[found - 1]) + lead;
+      removed = removed_between(found - 1, found);
+      set_words = int'(flit_word[found] - flit_word[found - 1]) - 32 / sources[k].width;
+      // Link lane 0 trails by the lead, so a removal that takes it to the low-water mark is
+      // followed by one held read, which the flit times count against the words removed.
+      expected = skp_removed(early, set_words, threshold);
+      if (early - lead - expected < FILL_LOW_WORDS + 1) expected = early - lead - (FILL_LOW_WORDS + 1);
+      if (early == threshold)
+        $display("  %0d ordered sets passed at %0d words, then %0d of a set of %0d words removed after a word gained ahead of it",
+                 sets, threshold, removed, set_words);
+      else
+        $display("  %0d ordered sets passed at %0d words, then %0d of a set of %0d words removed at %0d words (the model gives %0d)",
+                 sets, threshold, removed, set_words, early, expected);
+      if (early != threshold + 1 && !(ppm > 0 && early == threshold))
+        fail($sformatf("link %0d first removed an ordered-set word with its early lanes at %0d words, the threshold is %0d", k,
+                       early, threshold));
+
+      // A fast clock gains its word at an unknown distance ahead of the set, so only a slow
+      // one, steered to its fill, is held to the model's count.
+      if (ppm < 0 && removed != expected)
+        fail($sformatf("link %0d removed %0d words of a set of %0d at %0d words, the model gives %0d", k, removed, set_words,
+                       early, expected));
+      if (removed < 1 || removed > REMOVAL_LOOP_WORDS)
+        fail($sformatf("link %0d removed %0d words of a set at %0d words, 1 to %0d were expected", k, removed, early,
+                       REMOVAL_LOOP_WORDS));
+
+      // latency less the backlog, the backlog, and the highest fill of the early lanes
+      foreach (flit_latency[i]) begin
+        backlog = fill.words_at(flit_latency[i]) - FILL_LOW_WORDS;
+        if (flit_latency[i] - backlog > worst[0]) worst[0] = flit_latency[i] - backlog;
+        if (backlog > worst[1]) worst[1] = backlog;
+        if (fill.words_at(flit_latency[i]) + lead > worst[2]) worst[2] = fill.words_at(flit_latency[i]) + lead;
+      end
+      $display("  %0d flits: latency less the backlog up to %0d cycles, backlog up to %0d words, early lanes up to %0d words (ceiling %0d)",
+               flit_latency.size(), worst[0], worst[1], worst[2], fill_ceiling(threshold));
+      if (worst[0] > LATENCY_LIMIT)
+        fail($sformatf("latency less the backlog %0d cycles exceeds the limit of %0d", worst[0], LATENCY_LIMIT));
+      if (worst[1] > threshold + 1 - FILL_LOW_WORDS)
+        fail($sformatf("a backlog of %0d words above the low-water mark, more than %0d", worst[1], threshold + 1 - FILL_LOW_WORDS));
+      if (worst[2] > fill_ceiling(threshold))
+        fail($sformatf("early lanes of link %0d held %0d words, above the ceiling of %0d at a threshold of %0d", k, worst[2],
+                       fill_ceiling(threshold), threshold));
+
+      // nothing overflowed and every flit left
+      fill_watch = 1'b0;
+      drain(4'b1 << k, 300);
+      check_link_count(k);
+      check_events();
+    endtask
+
+    task run_skip_low();
+      skip_end(SKIP_MIN, 300);
+      skip_end(SKIP_MIN, -300);
+    endtask
+
+    task run_skip_high();
+      skip_end(SKIP_MAX, 300);
+      skip_end(SKIP_MAX, -300);
+    endtask
+
+    // Every lane of every quad alone ahead of its link, at -300 ppm, one word above 22 and
+    // then 41. Each bit of the two values is the complement of the other's, so a bit of any
+    // lane's copy or compare that reads 1 for 0 delays that lane's first removal.
+    task run_skip_lanes();
+      for (int q = 0; q < 4; q++) begin
+        for (int i = 0; i < 4; i++) begin
+          skip_end(SKIP_MIN, -300, q, i);
+          skip_end(41, -300, q, i);
+        end
+      end
+    endtask
+
+    // SKIP_CFG writes inside and outside 22 to 51
+    task run_skip_range();
+      logic [31:0] accepted [4];
+      logic [31:0] refused [8];
+      phase("SKIP_CFG after reset");
+      cfg_expect(REG_SKIP_CFG);
+      cfg_expect(REG_CFG_ERRORS);
+
+      phase("writes at both ends of the range, bits 31 to 6 ignored");
+      accepted = '{32'(SKIP_MIN), 32'(SKIP_MAX), 32'hFFFF_FFC0 | 32'(SKIP_MIN + 15), 32'h0000_0F40 | 32'(SKIP_MAX)};
+      foreach (accepted[i]) begin
+        cfg_write(REG_SKIP_CFG, accepted[i]);
+        cfg_expect(REG_SKIP_CFG);
+        cfg_expect(REG_CFG_ERRORS);
+      end
+
+      phase("writes outside the range are malformed and keep the value");
+      refused = '{32'(SKIP_MIN - 1), 32'(SKIP_MAX + 1), 32'd0, 32'd63, 32'hFFFF_FFC0 | 32'(SKIP_MIN - 1),
+                  32'h0000_0040 | 32'(SKIP_MAX + 1), 32'd1, 32'h0000_0080};
+      cfg_write(REG_SKIP_CFG, 32'd37);
+      foreach (refused[i]) begin
+        cfg_write(REG_SKIP_CFG, refused[i]);
+        cfg_expect(REG_SKIP_CFG);
+        cfg_expect(REG_CFG_ERRORS);
+      end
+
+      phase("packets of the wrong length at 8'h0A, and its unmapped neighbours");
+      cfg_packet('{header(OP_WRITE, REG_SKIP_CFG)});
+      cfg_packet('{header(OP_WRITE, REG_SKIP_CFG), 32'd30, 32'd30});
+      cfg_packet('{header(OP_READ, REG_SKIP_CFG), $urandom});
+      cfg_packet('{header(OP_READ, 8'h09)});
+      cfg_packet('{header(OP_WRITE, 8'h0B), 32'd30});
+      cfg_expect(REG_SKIP_CFG);
+      cfg_expect(REG_CFG_ERRORS);
+      cfg_write(REG_CFG_ERRORS, $urandom);
+      cfg_expect(REG_CFG_ERRORS);
+      $display("  SKIP_CFG reads %0d, CFG_ERRORS counted every malformed write", regs.threshold());
+    endtask
+
+    // SKIP_CFG written while every link streams. The removal is judged on an x16 link, since
+    // x4 links that share the flit port wait for each other's beats and their latency no
+    // longer gives the fill.
+    task run_skip_stream();
+      logic [31:0] values [3];
+
+      phase("x16 link streaming with the receive clocks in step");
+      regs.rx_cfg = 32'h0000_0804;
+      randomize_lanes(0, 63);
+      align_clocks();
+      bring_up(0, 4'($urandom_range(1)), 4'b0001, 0);
+      fill = new();
+      wait_cycles(40);
+      anchor_fill(0);
+      steer_fill(0, 30);
+
+      phase("SKIP_CFG 51 in traffic, nothing removed at 30 words");
+      cfg_write(REG_SKIP_CFG, 32'(SKIP_MAX));
+      fill.threshold = SKIP_MAX;
+      skp_at_fill(0, 5);
+
+      phase("SKIP_CFG 22 in traffic, ordered-set words removed at 30 words");
+      cfg_write(REG_SKIP_CFG, 32'(SKIP_MIN));
+      fill.threshold = SKIP_MIN;
+      skp_at_fill(0, 5);
+      skp_at_fill(0, 9);
+      if (fill.words > SKIP_MIN) fail($sformatf("link 0 still holds %0d words after two ordered sets", fill.words));
+
+      phase("SKIP_CFG 24 in traffic, at 24 and 25 words");
+      cfg_write(REG_SKIP_CFG, 32'(SKIP_CFG_RESET));
+      fill.threshold = SKIP_CFG_RESET;
+      steer_fill(0, SKIP_CFG_RESET);
+      skp_at_fill(0, 5);
+      steer_fill(0, SKIP_CFG_RESET + 1);
+      skp_at_fill(0, 5);
+      fill_watch = 1'b0;
+      sources[0].skp_min = 8;
+      sources[0].skp_max = 64;
+      drain(4'b0001, 300);
+
+      // every write lands in traffic on all four links, which stream on undisturbed
+      phase("four x4 links streaming while SKIP_CFG changes");
+      randomize_lanes(0, 63);
+      bring_up(4, 4'($urandom), 4'b1111, 4);
+      for (int k = 0; k < 4; k++) sources[k].skp_min = 2;
+      wait_cycles(100);
+      values = '{32'(SKIP_MIN), 32'(SKIP_MAX), 32'd37};
+      foreach (values[i]) begin
+        cfg_write(REG_SKIP_CFG, values[i]);
+        cfg_expect(REG_SKIP_CFG);
+        wait_cycles(200);
+      end
+      drain(4'b1111, 300);
+      for (int k = 0; k < 4; k++) check_link_count(k);
+      check_events();
+    endtask
+
+    // SKIP_CFG lowered while two links wait for a late lane and the other two stream
+    task run_skip_parked();
+      logic [3:0] parked;
+      int late [4];
+      longint pin_cycle [4];
+      int flushes [4];
+      longint written;
+      longint flushed;
+      bit seen;
+      parked = 4'b1010;
+
+      phase("four x4 links streaming at a threshold of 51");
+      regs.rx_cfg = 32'h0000_0804;
+      randomize_lanes(0, 63);
+      cfg_write(REG_SKIP_CFG, 32'(SKIP_MAX));
+      bring_up(4, 4'($urandom), 4'b1111, 0);
+      wait_cycles(100);
+
+      // One lane of each parked link is 44 words late, so its other lanes park at a few words
+      // and fill toward 46 while the link waits.
+      phase("links 1 and 3 retrained with one lane 44 words late");
+      steady = ~parked;
+      for (int k = 0; k < 4; k++) begin
+        if (!parked[k]) continue;
+        board.boards[k].required_epoch = board.boards[k].epoch + 1;
+        events_error_expect[k] = ERROR_EITHER;
+      end
+      hold_quads(parked);
+      for (int k = 0; k < 4; k++) begin
+        if (!parked[k]) continue;
+        sources[k].train();
+        late[k] = 1 + $urandom_range(2);
+        sources[k].skew(late[k], 44);
+      end
+      wait_cycles(40);
+      release_quads(parked);
+      wait_lock(16'hF0F0, 44);
+      for (int k = 0; k < 4; k++) begin
+        if (!parked[k]) continue;
+        flushes[k] = flush_count[k];
+        pin_cycle[k] = -1;
+        start_data(k);
+      end
+
+      // wait for link lane 0's first boundary after SDS at its pin
+      seen = 1'b0;
+      for (int waited = 0; !seen && waited < 400; waited++) begin
+        wait_cycles(1);
+        seen = 1'b1;
+        for (int k = 0; k < 4; k++) begin
+          if (!parked[k]) continue;
+          foreach (board.boards[k].pending[i]) begin
+            if (pin_cycle[k] < 0 && board.boards[k].pending[i].epoch >= board.boards[k].required_epoch
+                && board.boards[k].pending[i].first_pin_fs >= 0)
+              pin_cycle[k] = cycle_at_or_after(board.boards[k].pending[i].first_pin_fs);
+          end
+          if (pin_cycle[k] < 0) seen = 1'b0;
+        end
+      end
+      if (!seen) begin
+        fail("links 1 and 3 sent no flit within 400 cycles of SDS");
+        return;
+      end
+      wait ((vif.cycle - pin_cycle[1]) >= 29 && (vif.cycle - pin_cycle[3]) >= 29);
+
+      // lower the threshold below the parked lanes' fill
+      phase("SKIP_CFG 22 written while links 1 and 3 wait with their early lanes above 22 words");
+      cfg_write(REG_SKIP_CFG, 32'(SKIP_MIN));
+      written = cfg_take_cycle;
+      wait_cycles(4);
+      hold_quads(parked);
+      wait_cycles(20);
+      for (int k = 0; k < 4; k++) begin
+        if (!parked[k]) continue;
+        flushed = -1;
+        foreach (flush_log[k][i]) if (flushed < 0 && flush_log[k][i] > pin_cycle[k]) flushed = flush_log[k][i];
+        $display("  link %0d: lane 0's boundary at its pin at cycle %0d, write taken at %0d, first flush at %0d", k, pin_cycle[k],
+                 written, flushed);
+        if (written - pin_cycle[k] < 28 || written - pin_cycle[k] > 36)
+          fail($sformatf("the write was taken %0d cycles after link %0d's boundary, outside its window", written - pin_cycle[k], k));
+        else if (flushed != written + TIMEOUT_AFTER_WRITE)
+          fail($sformatf("parked link %0d was first flushed at cycle %0d, %0d cycles after the write, its timeout was due after %0d",
+                         k, flushed, flushed - written, TIMEOUT_AFTER_WRITE));
+      end
+
+      // line the late lanes up again and restart both links
+      phase("links 1 and 3 retrained in line");
+      for (int k = 0; k < 4; k++) begin
+        if (!parked[k]) continue;
+        sources[k].train();
+        sources[k].lanes[late[k]].skip(44);
+        sources[k].lanes[late[k]].skew_words -= 44;
+      end
+      wait_cycles(40);
+      release_quads(parked);
+      for (int k = 0; k < 4; k++) if (parked[k]) restart_link(k);
+      steady = 4'b1111;
+      wait_cycles(150);
+      drain(4'b1111, 300);
+      for (int k = 0; k < 4; k++) check_link_count(k);
+      check_events();
+      for (int k = 0; k < 4; k++) events_error_expect[k] = ERROR_CLEAR;
+    endtask
+
+    // each reset alone with SKIP_CFG at 37, and a read in the first cycle after it
+    task run_skip_resets();
+      logic [31:0] value;
+      longint first;
+      longint last;
+      longint released;
+      int k;
+      int lead;
+
+      phase("four x4 links streaming at a threshold of 37");
+      regs.rx_cfg = 32'h0000_0804;
+      randomize_lanes(0, 63);
+      cfg_write(REG_SKIP_CFG, 32'd37);
+      bring_up(4, 4'($urandom), 4'b1111, 4);
+      wait_cycles(100);
+
+      for (int q = 0; q < 4; q++) begin
+        phase($sformatf("soft reset of quad %0d alone, SKIP_CFG read in the first cycle after it", q));
+        steady = 4'b1111 & ~(4'b1 << q);
+        board.boards[q].required_epoch = board.boards[q].epoch + 1;
+        hold_quads(4'b1 << q);
+        sources[q].train();
+        wait_cycles(40);
+        release_quads(4'b1 << q);
+        released = cfg_take_cycle;
+        cfg_read(REG_SKIP_CFG, value, first, last);
+        if (first != released + 1) fail($sformatf("SKIP_CFG read taken %0d cycles after the soft reset ended", first - released));
+        if (value !== regs.skip_cfg) fail($sformatf("SKIP_CFG reads %0d after the soft reset of quad %0d, %0d was written", value,
+                                                    q, regs.skip_cfg));
+        else $display("  SKIP_CFG reads %0d in the first cycle after the soft reset of quad %0d", value, q);
+        restart_link(q);
+      end
+
+      // The quad that left its soft reset last removes above 37 words and not at 37. The model
+      // follows link lane 0, which is the latest lane by the lead of the earliest. The other
+      // quads are held, so that no beat of theirs delays the link's flits.
+      k = 3;
+      lead = early_lead(k);
+      phase($sformatf("link %0d with its early lanes at 37 and 38 words after its quad's soft reset", k));
+      steady = 4'b1000;
+      for (int q = 0; q < 3; q++) board.boards[q].required_epoch = board.boards[q].epoch + 1;
+      hold_quads(4'b0111);
+      fill = new();
+      fill.threshold = 37 - lead;
+      anchor_fill(k);
+      steer_fill(k, 37 - lead);
+      skp_at_fill(k, 5);
+      steer_fill(k, 38 - lead);
+      skp_at_fill(k, 5);
+      fill_watch = 1'b0;
+      drain(4'b1000, 300);
+      for (int i = 0; i < 4; i++) check_link_count(i);
+      check_events();
+
+      phase("rst_n alone with SKIP_CFG at 37, SKIP_CFG read in the first cycle out of reset");
+      pulse_reset(4);
+      cfg_read(REG_SKIP_CFG, value, first, last);
+      if (first != ready_rise_cycle)
+        fail($sformatf("SKIP_CFG read taken at cycle %0d, cfg_in_ready rose at cycle %0d", first, ready_rise_cycle));
+      if (value !== SKIP_CFG_RESET) fail($sformatf("SKIP_CFG reads %0d in the first cycle out of reset, expected %0d", value,
+                                                   SKIP_CFG_RESET));
+      else $display("  SKIP_CFG reads %0d in the first cycle out of reset, %0d cycles after rst_n rose", value,
+                    first - reset_rise_cycle);
+
+      // every copy holds the reset value again
+      respin_threshold();
+      drain(4'b0001, 300);
+      check_link_count(0);
+      check_events();
+    endtask
+
     function new(virtual rxa_tb_if vif, virtual rxa_tb_watch_if pins, string test_name);
       this.vif = vif;
       this.pins = pins;
@@ -2662,7 +3091,7 @@
       cfg_first_word = 1'b1;
       for (int k = 0; k < 4; k++) events_error_expect[k] = ERROR_CLEAR;
       for (int q = 0; q < 4; q++) applied_rx_cfg[q] = RX_CFG_RESET;
-      watchdog_cycles = (test_name == "ppm") ? 90000 : 40000;
+      watchdog_cycles = (test_name == "ppm" || test_name == "skip_lanes") ? 90000 : 40000;
     endfunction
 
     // per-cycle checks at the rising core_clk edge
@@ -2710,6 +3139,13 @@
         "flush": run_flush();
         "idle": run_idle();
         "respin": run_respin();
+        "skip_low": run_skip_low();
+        "skip_high": run_skip_high();
+        "skip_range": run_skip_range();
+        "skip_stream": run_skip_stream();
+        "skip_parked": run_skip_parked();
+        "skip_resets": run_skip_resets();
+        "skip_lanes": run_skip_lanes();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
 
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -20,6 +20,13 @@
   "+test=flush"
   "+test=idle"
   "+test=respin"
+  "+test=skip_low"
+  "+test=skip_high"
+  "+test=skip_range"
+  "+test=skip_stream"
+  "+test=skip_parked"
+  "+test=skip_resets"
+  "+test=skip_lanes"
 )
 if [ $# -gt 0 ]; then
   runs=("$@")
