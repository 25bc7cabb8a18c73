// Lockstep stimuli

`timescale 1ps/1fs

package rxa_lockstep_env;

  import rxa_model::*;
  import rxa_tb_env::*;

  // Events of each lane's marker hunter in the bench's B1 margay_rxa, written by the
  // probes of rxa_lockstep_tb at each receive clock edge.
  int hunt_starts [16];
  int hunt_start_offset [16];
  bit hunt_start_invert [16];
  int hunt_found [16];
  int hunt_found_offset [16];
  bit hunt_found_invert [16];
  int hunt_give_ups [16];
  int hunt_max_count [16];

  // B1's reads, counted by the probes of rxa_lockstep_tb at each core_clk edge: ordered-set
  // words that quad q removed in the same read as the head, and reads that link k held at
  // the low-water mark
  int early_removals [4];
  int low_holds [4];

  // B1's lanes parked in front of a full FIFO, written by the probes of rxa_lockstep_tb at
  // each core_clk edge. A case is an entry e among the three written last, just behind the
  // head, that holds a flit boundary while no entry from the head to e + 4 does. A tag
  // written four entries off would then move the lane's next park. Each park counts once.
  int wrap_cases [16][64];
  bit wrap_counted [16];

  // B1's quad reads in which exactly one lane dissents from an ordered-set vote, written by the
  // same probes: a lane that reads the last word of its ordered set there, with a data word
  // behind it, covers the FIFO entry at its head.
  int dissent_reads [16][64];

  // one receive clock edge of lane l's hunter, with the values that the edge samples
  function automatic void hunter_edge(int l, logic start, logic found, logic advance, logic give_up,
                                      logic [5:0] offset, logic invert, logic [3:0] count);
    if (start === 1'b1) begin
      hunt_starts[l]++;
      hunt_start_offset[l] = int'(offset);
      hunt_start_invert[l] = invert;
      if (hunt_max_count[l] < 1) hunt_max_count[l] = 1;
    end
    if (advance === 1'b1 && int'(count) + 1 > hunt_max_count[l]) hunt_max_count[l] = int'(count) + 1;
    if (found === 1'b1) begin
      hunt_found[l]++;
      hunt_found_offset[l] = int'(offset);
      hunt_found_invert[l] = invert;
    end
    if (give_up === 1'b1) hunt_give_ups[l]++;
  endfunction

  // one core_clk edge of lane l's read side, with its head, fill and boundary tags
  function automatic void parked_edge(int l, logic parked, logic [6:0] raddr, logic [6:0] fill, logic [63:0] boundary);
    int head;
    int entry;
    bit clear;
    if (parked !== 1'b1) begin
      wrap_counted[l] = 1'b0;
      return;
    end
    if (wrap_counted[l]) return;
    head = int'(raddr[5:0]);
    for (int m = 1; m <= 3; m++) begin
      entry = (head + 64 - m) % 64;
      if (int'(fill) < 65 - m || boundary[entry] !== 1'b1) continue;
      clear = 1'b1;
      for (int n = 1; n <= 4 - m; n++) if (boundary[(head + n) % 64] !== 1'b0) clear = 1'b0;
      if (!clear) continue;
      wrap_cases[l][entry]++;
      wrap_counted[l] = 1'b1;
    end
  endfunction

  // one core_clk edge of quad q's read side, with the lanes' tags at and behind the head
  function automatic void vote_edge(int q, logic read_go, logic [3:0] head_os, logic [3:0] has_two, logic [3:0] next_os,
                                    logic [23:0] raddr);
    if (read_go !== 1'b1 || $countones(head_os) != 3) return;
    for (int k = 0; k < 4; k++) begin
      if (head_os[k] === 1'b1 && has_two[k] === 1'b1 && next_os[k] === 1'b0) dissent_reads[4 * q + k][int'(raddr[6 * k +: 6])]++;
    end
  endfunction

  class lockstep_env extends environment;

    int seen;

    function new(virtual rxa_tb_if vif, virtual rxa_tb_watch_if pins, string test_name);
      super.new(vif, pins, test_name);
      watchdog_cycles = 60000;
      seen = 0;
    endfunction

    // report a stimulus that was seen to happen
    function void saw(string what);
      seen++;
      $display("  LOCKSTEP STIMULUS %0d at cycle %0d: %s", seen, vif.cycle, what);
    endfunction

    function int lane_of(int k, int j);
      return sources[k].lanes[j].lane;
    endfunction

    function int flits_delivered(int k);
      return board.boards[k].delivered;
    endfunction

    // Wait until lane l's hunter has found an alignment beyond found_before finds, and the
    // lane's word lock has fallen and risen on it. The caller clears lock_fell[l] and reads
    // hunt_found[l] before the stimulus.
    task wait_alignment(int l, int found_before, int offset, bit invert, int bound, string what);
      int waited;
      waited = 0;
      while (!(hunt_found[l] > found_before && hunt_found_offset[l] == offset && hunt_found_invert[l] == invert
               && lock_fell[l] && pins.st_lane_lock[l] === 1'b1)) begin
        wait_cycles(1);
        waited++;
        if (waited > bound) begin
          fail($sformatf("lane %0d: %0d finds, the last at offset %0d inversion %0d, lock fell %0d, lock %b; not relocked at offset %0d inversion %0d %0d cycles after %s",
                         l, hunt_found[l] - found_before, hunt_found_offset[l], hunt_found_invert[l], lock_fell[l],
                         pins.st_lane_lock[l], offset, invert, bound, what));
          return;
        end
      end
    endtask

    // wait for a flush of link k beyond a count
    task wait_flush(int k, int flushes, int bound, string what);
      int waited;
      waited = 0;
      while (flush_count[k] == flushes) begin
        wait_cycles(1);
        waited++;
        if (waited > bound) begin
          fail($sformatf("link %0d was not flushed within %0d cycles of %s", k, bound, what));
          return;
        end
      end
    endtask

    // wait until link k has delivered a flit recently, so that a stimulus lands in traffic
    task wait_traffic(int k);
      int earlier;
      int waited;
      earlier = board.boards[k].delivered;
      waited = 0;
      while (board.boards[k].delivered == earlier) begin
        wait_cycles(1);
        waited++;
        if (waited > 200) begin
          fail($sformatf("link %0d delivered no flit within 200 cycles", k));
          return;
        end
      end
    endtask

    // A flush of link k: the flits in flight may be lost, and lane l may carry bad bytes.
    function void expect_disturbance(int k, int l);
      steady &= ~(4'b1 << k);
      board.boards[k].required_epoch = board.boards[k].epoch + 1;
      if (l >= 0) begin
        board.boards[k].lenient_lane = link_lane(l);
        board.boards[k].lenient_until = board.boards[k].epoch + 1;
        os_ignore[l] = 1'b1;
      end
      events_error_expect[k] = ERROR_EITHER;
    endfunction

    // bring a link back to data after its far end retrained
    task restart_data(int k);
      start_data(k);
      wait_flit_lock(4'b1 << k, 400 + 2 * regs.interval());
      wait_cycles(60);
      steady |= 4'b1 << k;
    endtask

    // Plant count alignment markers (or their complements), two words apart from word
    // first_word on, in the data of one queued flit of link k on link lane j, at transmit
    // bit offset d past the word boundary. With keep_record the scoreboard expects the
    // planted data. Returns null when no whole flit is queued far enough ahead, or when a
    // planted word would read as an ordered-set word at the lane's own alignment.
    function flit_record plant_markers(int k, int j, int d, int first_word, int count, bit complement, bit keep_record);
      lane_stream head;
      lane_stream lane;
      lane_entry_t entry;
      flit_record flit;
      logic [63:0] marker;
      logic [63:0] low;
      logic [63:0] planted [$];
      int words;
      int start;
      int at;
      int n;
      head = sources[k].lanes[0];
      lane = sources[k].lanes[j];
      words = 32 / sources[k].width;
      marker = complement ? ~EIEOS_WORD : EIEOS_WORD;
      low = (64'h1 << d) - 64'h1;

      // Only lane 0 tags the first word of a flit. The lanes of a link are filled word by
      // word together, so entries at the same distance from the tail of their queues match.
      start = -1;
      for (int i = 2; i + words <= head.entries.size(); i++) begin
        if (head.entries[i].first_of != null) begin
          start = i;
          break;
        end
      end
      if (start < 0) return null;
      flit = head.entries[start].first_of;
      at = lane.entries.size() - (head.entries.size() - start);
      if (at < 2) return null;
      for (int i = 0; i < words; i++) begin
        if (!lane.entries[at + i].valid) return null;
        planted.push_back(lane.entries[at + i].word);
      end
      if (planted[0] !== lane_word(flit.bytes, sources[k].width, j, 0)) begin
        fail($sformatf("link %0d lane %0d: the queued word at the flit's first word is not the flit's", k, j));
        return null;
      end

      for (int m = 0; m < count; m++) begin
        n = first_word + 2 * m;
        if (n + 1 >= words) return null;
        planted[n] = (planted[n] & low) | (marker << d);
        planted[n + 1] = (planted[n + 1] & ~low) | (marker >> (64 - d));
      end
      foreach (planted[i]) if (os_code(planted[i]) != OS_NONE) return null;

      for (int i = 0; i < words; i++) begin
        entry = lane.entries[at + i];
        entry.word = planted[i];
        lane.entries[at + i] = entry;
      end
      if (keep_record) begin
        for (int i = 0; i < words; i++) flit.bytes = put_lane_word(flit.bytes, sources[k].width, j, i, planted[i]);
        flit.ordered = codeword_order(flit.bytes);
      end
      return flit;
    endfunction

    // plant markers at a random bit offset other than the lane's own, retrying until a flit fits
    task plant(int k, int j, int first_word, int count, bit complement, bit keep_record,
               output flit_record flit, output int d);
      int tries;
      tries = 0;
      flit = null;
      while (flit == null) begin
        d = $urandom_range(63, 1);
        flit = plant_markers(k, j, d, first_word, count, complement, keep_record);
        if (flit == null) begin
          tries++;
          if (tries > 200) begin
            fail($sformatf("no flit of link %0d could take %0d markers", k, count));
            return;
          end
          if (tries % 4 == 0) wait_cycles(1);
        end
      end
    endtask

    // ------------------------------------------------------------------------------------
    // relock at a new bit offset: a lane of a link in L0 slips, the far end retrains, and
    // the lane drops lock and relocks at the new offset (lock_count 4)

    task run_relock();
      int j;
      int l;
      int old_offset;
      int new_offset;
      int flushes;
      int found_before;
      bit in_l0;
      phase("bring up four x4 links, lock_count 4");
      regs.rx_cfg = 32'h0000_0804;
      randomize_lanes(0, 63);
      bring_up(4, 4'($urandom), 4'b1111, 4);

      // A slipped lane shows when its ordered-set tags miss the quad's vote at two flit
      // boundaries in a row, so send ordered sets often.
      for (int k = 0; k < 4; k++) begin
        sources[k].skp_min = 2;
        sources[k].skp_max = 6;
      end
      wait_cycles(100);

      for (int n = 0; n < 5; n++) begin
        int k;
        bit flip;
        k = n % 4;
        flip = (n == 4);
        j = $urandom_range(3);
        l = lane_of(k, j);
        in_l0 = (n % 2 == 0);
        set_l0(in_l0 ? (regs.link_cfg[11:8] | (4'b1 << k)) : (regs.link_cfg[11:8] & ~(4'b1 << k)));
        old_offset = lanes[l].offset;
        new_offset = flip ? old_offset : (old_offset + $urandom_range(63, 1)) % 64;
        wait_traffic(k);
        if (flip) phase($sformatf("lane %0d of link %0d inverts its polarity in data%s", l, k, in_l0 ? ", L0" : ""));
        else phase($sformatf("lane %0d of link %0d slips from bit offset %0d to %0d in data%s", l, k, old_offset, new_offset,
                             in_l0 ? ", L0" : ""));
        expect_disturbance(k, l);
        flushes = flush_count[k];
        foreach (lock_fell[i]) lock_fell[i] = 1'b0;
        lanes[l].offset = new_offset;
        if (flip) lanes[l].inverted = ~lanes[l].inverted;
        wait_flush(k, flushes, 600, $sformatf("the slip of lane %0d", l));
        if (flush_count[k] != flushes) saw($sformatf("link %0d flushed after lane %0d slipped", k, l));
        wait_cycles(40);

        // no marker comes in data, so the lane keeps its old alignment until the far end retrains
        if (lock_fell[l]) fail($sformatf("lane %0d dropped word lock in data without a marker", l));
        found_before = hunt_found[l];
        sources[k].train();
        wait_alignment(l, found_before, new_offset, lanes[l].inverted, (lock_count_of(k) + 3) * regs.interval() + 64,
                       "the far end retrained");
        wait_lock(link_lanes(regs.bifurcation(), k), 0);
        saw($sformatf("lane %0d dropped word lock and relocked at bit offset %0d inversion %0d (was offset %0d inversion %0d)", l,
                      hunt_found_offset[l], hunt_found_invert[l], old_offset, flip ? ~lanes[l].inverted : lanes[l].inverted));
        os_ignore[l] = 1'b0;
        restart_data(k);
        expect_flag(in_l0, in_l0 ? "after a relock in L0" : "after a relock outside L0");
        events_error_expect[k] = ERROR_CLEAR;
      end
      set_l0(4'b0000);
      drain(4'b1111, 300);
      for (int k = 0; k < 4; k++) check_link_count(k);
      check_events();
    endtask

    // ------------------------------------------------------------------------------------
    // the alignment marker at another bit offset inside data while the lane is locked

    // The markers take the lane over: it drops lock, takes their offset, and relocks at its
    // own offset when the far end retrains.
    task stray_takeover(int k, int count, bit complement, bit in_l0);
      flit_record flit;
      int j;
      int l;
      int d;
      int flushes;
      int found_before;
      int expected_offset;
      bit expected_invert;
      int bound;
      j = $urandom_range(sources[k].width - 1);
      l = lane_of(k, j);
      set_l0(in_l0 ? (regs.link_cfg[11:8] | (4'b1 << k)) : (regs.link_cfg[11:8] & ~(4'b1 << k)));
      wait_traffic(k);
      expect_disturbance(k, l);
      flushes = flush_count[k];
      foreach (lock_fell[i]) lock_fell[i] = 1'b0;
      found_before = hunt_found[l];
      plant(k, j, (count == 1) ? $urandom_range(6) : 0, count, complement, 1'b0, flit, d);
      if (flit == null) return;
      expected_offset = (lanes[l].offset + d) % 64;
      expected_invert = lanes[l].inverted ^ complement;
      phase($sformatf("%0d %s in flit %0d on lane %0d of link %0d at bit offset %0d past the word, lock_count %0d%s", count,
                      complement ? "complemented markers" : "markers", flit.serial, l, k, d, lock_count_of(k),
                      in_l0 ? ", L0" : ""));
      wait_alignment(l, found_before, expected_offset, expected_invert, 200, "the markers");
      saw($sformatf("lane %0d dropped word lock and took the markers' alignment, offset %0d inversion %0d (its own is offset %0d inversion %0d)",
                    l, hunt_found_offset[l], hunt_found_invert[l], lanes[l].offset, lanes[l].inverted));
      wait_cycles(40);
      if (flush_count[k] == flushes) fail($sformatf("lane %0d dropped lock and link %0d was not flushed", l, k));
      else saw($sformatf("link %0d flushed", k));

      // back to the lane's own alignment
      lock_fell[l] = 1'b0;
      found_before = hunt_found[l];
      sources[k].train();
      bound = (lock_count_of(k) + 3) * regs.interval() + 64;
      wait_alignment(l, found_before, lanes[l].offset, lanes[l].inverted, bound, "the far end retrained");
      wait_lock(link_lanes(regs.bifurcation(), k), 0);
      saw($sformatf("lane %0d relocked at its own offset %0d inversion %0d", l, hunt_found_offset[l], hunt_found_invert[l]));
      os_ignore[l] = 1'b0;
      restart_data(k);
      expect_flag(in_l0, in_l0 ? "after the takeover in L0" : "after the takeover outside L0");
      events_error_expect[k] = ERROR_CLEAR;
    endtask

    // Fewer markers than lock_count: the hunter qualifies them and gives up, the lane keeps
    // lock, and the flit that carries them is delivered as sent.
    task stray_ignored(int k, int count, bit complement);
      flit_record flit;
      int j;
      int l;
      int d;
      int flushes;
      int starts;
      int give_ups;
      int expected_offset;
      bit expected_invert;
      int waited;
      j = $urandom_range(sources[k].width - 1);
      l = lane_of(k, j);
      wait_traffic(k);
      flushes = flush_count[k];
      foreach (lock_fell[i]) lock_fell[i] = 1'b0;
      starts = hunt_starts[l];
      give_ups = hunt_give_ups[l];
      hunt_max_count[l] = 0;
      plant(k, j, (count == 1) ? $urandom_range(6) : 0, count, complement, 1'b1, flit, d);
      if (flit == null) return;
      expected_offset = (lanes[l].offset + d) % 64;
      expected_invert = lanes[l].inverted ^ complement;
      phase($sformatf("%0d %s in flit %0d on lane %0d of link %0d at bit offset %0d past the word, lock_count %0d", count,
                      complement ? "complemented markers" : "markers", flit.serial, l, k, d, lock_count_of(k)));
      waited = 0;
      while (hunt_give_ups[l] == give_ups) begin
        wait_cycles(1);
        waited++;
        if (waited > 200) begin
          fail($sformatf("lane %0d's hunter did not give up on the markers within 200 cycles", l));
          return;
        end
      end
      if (hunt_starts[l] == starts || hunt_start_offset[l] != expected_offset || hunt_start_invert[l] != expected_invert)
        fail($sformatf("lane %0d's hunter started at offset %0d inversion %0d, the markers are at offset %0d inversion %0d", l,
                       hunt_start_offset[l], hunt_start_invert[l], expected_offset, expected_invert));
      else if (hunt_max_count[l] != count)
        fail($sformatf("lane %0d's hunter counted %0d markers, %0d were planted", l, hunt_max_count[l], count));
      else
        saw($sformatf("lane %0d's hunter counted %0d marker(s) at offset %0d inversion %0d and gave up", l, hunt_max_count[l],
                      hunt_start_offset[l], hunt_start_invert[l]));
      wait_cycles(60);
      drain(4'b1 << k, 300);
      foreach (board.boards[k].pending[i]) begin
        if (board.boards[k].pending[i].serial == flit.serial) fail($sformatf("flit %0d with the markers did not leave", flit.serial));
      end
      if (lock_fell[l] || flush_count[k] != flushes) fail($sformatf("lane %0d lost lock or link %0d was flushed on %0d markers", l, k, count));
      else saw($sformatf("lane %0d kept word lock, link %0d was not flushed, and flit %0d left with the markers in its data", l, k,
                         flit.serial));
    endtask

    task run_marker();
      phase("bring up four x4 links, lock_count 1");
      regs.rx_cfg = 32'h0000_0801;
      randomize_lanes(0, 63);
      bring_up(4, 4'($urandom), 4'b1111, 4);
      for (int k = 0; k < 4; k++) begin
        sources[k].skp_min = 8;
        sources[k].skp_max = 64;
      end
      wait_cycles(100);
      stray_takeover(0, 1, 1'b0, 1'b1);
      stray_takeover(1, 1, 1'b1, 1'b1);
      stray_takeover(2, 1, 1'b0, 1'b0);
      set_l0(4'b0000);
      drain(4'b1111, 300);

      phase("bring up x8 + x4 + x4, lock_count 4");
      regs.rx_cfg = 32'h0000_0804;
      randomize_lanes(0, 63);
      bring_up(2, 4'($urandom), 4'b1101, 4);
      for (int k = 0; k < 4; k++) begin
        if (sources[k] == null) continue;
        sources[k].skp_min = 8;
        sources[k].skp_max = 64;
      end
      wait_cycles(100);
      stray_ignored(2, 1, 1'b0);
      stray_ignored(3, 3, 1'b0);
      stray_ignored(2, 2, 1'b1);
      stray_ignored(0, 1, 1'b0);
      stray_takeover(3, 4, 1'b0, 1'b1);
      stray_takeover(2, 4, 1'b1, 1'b0);
      set_l0(4'b0000);
      drain(4'b1101, 300);
      for (int k = 0; k < 4; k++) if (k != 1) check_link_count(k);
      check_events();
    endtask

    // ------------------------------------------------------------------------------------
    // flit-lock loss in L0, by several causes, each setting the sticky flag

    task run_l0loss();
      int l;
      int flushes;
      phase("bring up four x4 links, every link in L0");
      regs.rx_cfg = 32'h0000_0804;
      randomize_lanes(0, 63);
      bring_up(4, 4'($urandom), 4'b1111, 4);
      set_l0(4'b1111);
      wait_cycles(60);
      expect_flag(1'b0, "in L0 before any loss");

      phase("link 0 loses flit lock in L0 to false ordered-set words in one quad");
      wait_traffic(0);
      lose_flit_lock(0);
      expect_flag(1'b1, "after link 0 lost flit lock in L0");
      saw("EVENTS bit 8 set by a flit-lock loss in L0 (false ordered-set words)");
      expect_flag(1'b0, "on the read after");

      phase("link 2 loses flit lock in L0 to an underflow: one lane idle for 150 words");
      l = lane_of(2, $urandom_range(3));
      wait_traffic(2);
      expect_disturbance(2, -1);
      flushes = flush_count[2];
      lanes[l].lost_words = 150;
      while (lanes[l].lost_words > 0) wait_cycles(1);
      if (flush_count[2] == flushes) fail($sformatf("lane %0d was idle and link 2 was not flushed", l));
      recover(2);
      steady |= 4'b0100;
      expect_flag(1'b1, "after link 2 lost flit lock in L0");
      saw($sformatf("EVENTS bit 8 set by a flit-lock loss in L0 (lane %0d idle, link 2 flushed %0d times)", l,
                    flush_count[2] - flushes));
      expect_flag(1'b0, "on the read after");
      events_error_expect[2] = ERROR_CLEAR;

      phase("link 3 out of L0 loses flit lock while links 0 to 2 stay in L0");
      set_l0(4'b0111);
      lose_flit_lock(3);
      expect_flag(1'b0, "after a loss outside L0");
      saw("EVENTS bit 8 stayed clear for a loss outside L0");

      phase("bring up x16 in L0");
      set_l0(4'b0000);
      randomize_lanes(0, 63);
      bring_up(0, 4'($urandom_range(1)), 4'b0001, 8);
      set_l0(4'b0001);
      wait_cycles(60);
      expect_flag(1'b0, "in L0 before any loss");
      phase("x16 link loses flit lock in L0 to false ordered-set words");
      wait_traffic(0);
      lose_flit_lock(0);
      expect_flag(1'b1, "after the x16 link lost flit lock in L0");
      saw("EVENTS bit 8 set by the x16 link's flit-lock loss in L0");
      expect_flag(1'b0, "on the read after");
      set_l0(4'b0000);
      drain(4'b0001, 300);
      check_link_count(0);
    endtask

    // ------------------------------------------------------------------------------------
    // +300 and -300 ppm, with a removal at the high mark and a hold at the low-water mark

    task run_ppm300();
      longint edges [4];
      longint start;
      int gained;
      int earlier;
      int waited;
      int ppms [4];
      ppms = '{300, -300, 300, -300};

      // Steer link 0 alone, as the respin run does: the fill model reads the latency of
      // each flit, which flits of other links would delay at the output.
      phase("bring up four x4 links with the receive clocks in step, link 0 streaming");
      regs.rx_cfg = 32'h0000_0804;
      for (int q = 0; q < 4; q++) vif.rx_period_fs[q] = vif.core_period_fs;
      randomize_lanes(0, 63);
      bring_up(4, 4'($urandom), 4'b0001, 0);
      fill = new();
      wait_cycles(40);
      phase("link 0 to the low-water mark and then to 24 words");
      anchor_fill(0);
      steer_fill(0, FILL_HIGH_WORDS);
      fill_watch = 1'b0;

      phase("quads 0 and 2 at +300 ppm, quads 1 and 3 at -300 ppm, link 0 with an ordered set after every few flits");
      sources[0].skp_min = 1;
      sources[0].skp_max = 3;
      sources[0].flits_to_skp = 1;
      foreach (edges[q]) edges[q] = rx_edges[q];
      start = vif.cycle;
      earlier = early_removals[0];
      for (int q = 0; q < 4; q++) vif.rx_period_fs[q] = ppm_period(ppms[q]);
      waited = 0;
      while (early_removals[0] == earlier && waited < 6000) begin
        wait_cycles(10);
        waited += 10;
      end
      if (early_removals[0] == earlier) fail("link 0 at +300 ppm from 24 words removed no ordered-set word early within 6000 cycles");
      else saw($sformatf("link 0 at +300 ppm passed 24 words and removed an ordered-set word in the same read as a data word, %0d cycles into the phase",
                         vif.cycle - start));

      // Link 1 drains to the low-water mark in a slow spell, then holds its reads at -300 ppm
      // whenever its lanes miss a word, about every 3,300 cycles.
      phase("link 1 starts and drains to the low-water mark in a 5% slow spell");
      start_data(1);
      wait_flit_lock(4'b0010, 400 + 2 * regs.interval());
      wait_cycles(60);
      steady = 4'b0011;
      vif.rx_period_fs[1] = ppm_period(-STEER_PPM);
      wait_cycles(ANCHOR_CYCLES);
      vif.rx_period_fs[1] = ppm_period(-300);
      wait_cycles(10);
      phase("link 1 at -300 ppm from the low-water mark");
      earlier = low_holds[1];
      waited = 0;
      while (low_holds[1] == earlier && waited < 8000) begin
        wait_cycles(10);
        waited += 10;
      end
      if (low_holds[1] == earlier) fail("link 1 at -300 ppm held no read at the low-water mark within 8000 cycles");
      else saw($sformatf("link 1 at -300 ppm held a read at the low-water mark, %0d cycles into its phase", waited));

      phase("links 2 and 3 start as well, every link streaming at +300 or -300 ppm");
      start_data(2);
      start_data(3);
      wait_flit_lock(4'b1100, 400 + 2 * regs.interval());
      wait_cycles(60);
      steady = 4'b1111;
      for (int k = 0; k < 4; k++) begin
        sources[k].skp_min = 8;
        sources[k].skp_max = 64;
      end
      while (vif.cycle - start < 16000) wait_cycles(100);

      // the receive clocks gained and lost words against core_clk
      for (int q = 0; q < 4; q++) begin
        gained = words_gained(q, edges[q], start);
        if ((ppms[q] > 0) ? (gained < 2) : (gained > -2))
          fail($sformatf("quad %0d at %0d ppm gained %0d words in %0d cycles", q, ppms[q], gained, vif.cycle - start));
        else saw($sformatf("quad %0d at %0d ppm: %0d words against core_clk in %0d cycles (less the slow spell of quad 1)", q, ppms[q],
                           gained, vif.cycle - start));
      end
      $display("  early removals by quad %0d %0d %0d %0d, low-water holds by link %0d %0d %0d %0d", early_removals[0],
               early_removals[1], early_removals[2], early_removals[3], low_holds[0], low_holds[1], low_holds[2], low_holds[3]);
      for (int q = 0; q < 4; q++) vif.rx_period_fs[q] = vif.core_period_fs;
      wait_cycles(SETTLE_CYCLES);
      drain(4'b1111, 400);
      for (int k = 0; k < 4; k++) check_link_count(k);
      check_events();
    endtask

    // ------------------------------------------------------------------------------------
    // each quad's soft reset alone in mid-traffic

    task soft_reset_alone(int q, logic [3:0] links);
      int k;
      int flushes;
      logic [15:0] quad_lanes;
      logic [15:0] other_lanes;
      k = link_of_lane(regs.bifurcation(), 4 * q);
      quad_lanes = 16'h000F << (4 * q);
      other_lanes = (link_lanes(regs.bifurcation(), k) | 16'h0) & ~quad_lanes;
      wait_traffic(k);
      phase($sformatf("soft reset of quad %0d alone in traffic (link %0d, x%0d)", q, k, link_width(regs.bifurcation(), k)));
      steady = links & ~(4'b1 << k);
      flushes = flush_count[k];
      board.boards[k].required_epoch = board.boards[k].epoch + 1;
      events_error_expect[k] = ERROR_EITHER;
      foreach (lock_fell[l]) lock_fell[l] = 1'b0;
      hold_quads(4'b1 << q);
      wait_cycles(20);
      if (flush_count[k] == flushes) fail($sformatf("the soft reset of quad %0d did not flush link %0d", q, k));
      if (pins.st_link_up[k] !== 1'b0) fail($sformatf("link %0d is up while quad %0d is held in reset", k, q));
      if ((pins.st_lane_lock & quad_lanes) !== 16'h0) fail($sformatf("lanes of quad %0d keep word lock in soft reset", q));
      for (int l = 0; l < 16; l++) begin
        if (other_lanes[l] && lock_fell[l]) fail($sformatf("lane %0d of another quad lost word lock", l));
      end
      check_status(4'b1 << q);
      saw($sformatf("quad %0d held in soft reset: link %0d flushed, its lanes %04h without lock, link down", q, k, quad_lanes));
      sources[k].train();
      wait_cycles(40);
      release_quads(4'b1 << q);
      wait_lock(link_lanes(regs.bifurcation(), k), 0);
      restart_data(k);
      wait_cycles(100);
      check_events();
      events_error_expect[k] = ERROR_CLEAR;
      saw($sformatf("link %0d back after the soft reset of quad %0d, %0d flits delivered so far", k, q, flits_delivered(k)));
    endtask

    task run_softreset();
      phase("bring up four x4 links");
      regs.rx_cfg = 32'h0000_0804;
      randomize_lanes(0, 63);
      bring_up(4, 4'($urandom), 4'b1111, 6);
      wait_cycles(100);
      for (int q = 0; q < 4; q++) soft_reset_alone(q, 4'b1111);
      drain(4'b1111, 300);

      phase("bring up x16");
      randomize_lanes(0, 63);
      bring_up(0, 4'($urandom_range(1)), 4'b0001, 8);
      wait_cycles(100);
      soft_reset_alone($urandom_range(3), 4'b0001);
      drain(4'b0001, 300);

      phase("bring up x8 + x4 + x4");
      randomize_lanes(0, 63);
      bring_up(2, 4'($urandom), 4'b1101, 6);
      wait_cycles(100);
      soft_reset_alone(1, 4'b1101);
      soft_reset_alone(3, 4'b1101);
      drain(4'b1101, 300);
      for (int k = 0; k < 4; k++) check_link_count(k);
      check_events();
    endtask

    // ------------------------------------------------------------------------------------
    // rst_n alone in mid-traffic, between the two beats of a flit and with a full buffer

    task reset_in_traffic(string what);
      int waited;
      waited = 0;
      while (!(pins.flit_valid === 1'b1 && pins.flit_beat === 1'b0 && vif.flit_ready === 1'b1)) begin
        wait_cycles(1);
        waited++;
        if (waited > 200) begin
          fail("no beat 0 offered within 200 cycles");
          return;
        end
      end
      phase($sformatf("rst_n falls %s, after beat 0 of a flit of link %0d was taken", what, pins.flit_link));
      steady = '0;
      pulse_reset(5);

      // Events logged just before rst_n fell are lost with the reset, and the bench's margin
      // would still ask for them in the first EVENTS read.
      for (int k = 0; k < 4; k++) begin
        drop_log[k].delete();
        flush_log[k].delete();
      end
      loss_sure_log.delete();
      loss_any_log.delete();
      saw($sformatf("rst_n low at cycle %0d, high at cycle %0d, %s", reset_fall_cycle, reset_rise_cycle, what));
      first_access(REG_STATUS);
      cfg_expect(REG_LINK_CFG);
      cfg_expect(REG_RX_CFG);
      check_events();
    endtask

    task run_rstn();
      phase("bring up x16");
      regs.rx_cfg = 32'h0000_0804;
      randomize_lanes(0, 63);
      bring_up(0, 4'($urandom_range(1)), 4'b0001, 8);
      wait_cycles(100);
      reset_in_traffic("in an x16 stream");

      phase("bring up four x4 links after rst_n");
      regs.rx_cfg = 32'h0000_0804;
      randomize_lanes(0, 63);
      bring_up(4, 4'($urandom), 4'b1111, 6);
      wait_cycles(100);
      drain(4'b1111, 300);
      for (int k = 0; k < 4; k++) check_link_count(k);

      phase("flit_ready low until the buffer is full, then rst_n");
      drops_allowed = 4'b1111;
      for (int k = 0; k < 4; k++) board.boards[k].allow_drops = 1'b1;
      ready_level = 1'b0;
      while (drop_count[0] + drop_count[1] + drop_count[2] + drop_count[3] == 0) wait_cycles(1);
      saw("the flit buffer was full and discarding before rst_n");
      ready_level = 1'b1;
      reset_in_traffic("with the buffer full");
      drops_allowed = '0;

      phase("bring up x8 + x8 after rst_n");
      randomize_lanes(0, 63);
      bring_up(1, 4'($urandom), 4'b0101, 6);
      wait_cycles(150);
      drain(4'b0101, 300);
      check_link_count(0);
      check_link_count(2);
      check_events();
    endtask

    // ------------------------------------------------------------------------------------
    // a soft reset of a quad whose receive clock is stopped

    task stopped_soft_reset(int q, bit stop_first);
      int k;
      int flushes;
      int other;
      int missed;
      logic [3:0] quads;
      longint edges;
      longint other_edges;
      longint stopped_at;
      k = link_of_lane(regs.bifurcation(), 4 * q);
      quads = link_quads(k);
      other = -1;
      for (int p = 0; p < 4; p++) if (p != q && quads[p]) other = p;
      wait_traffic(k);
      phase($sformatf("soft reset of quad %0d (link %0d) with its receive clock stopped, %s", q, k,
                      stop_first ? "the clock stopped first" : "the clock stopped in the reset"));
      steady &= ~(4'b1 << k);
      board.boards[k].required_epoch = board.boards[k].epoch + 1;
      events_error_expect[k] = ERROR_EITHER;
      flushes = flush_count[k];
      if (stop_first) begin
        vif.rx_stopped[q] = 1'b1;
        wait_cycles(2);
        edges = rx_edges[q];
        if (other >= 0) other_edges = rx_edges[other];
        stopped_at = vif.cycle;
        hold_quads(4'b1 << q);
      end else begin
        hold_quads(4'b1 << q);
        wait_cycles(4);
        vif.rx_stopped[q] = 1'b1;
        wait_cycles(2);
        edges = rx_edges[q];
        if (other >= 0) other_edges = rx_edges[other];
        stopped_at = vif.cycle;
      end
      wait_cycles(20);
      if (flush_count[k] == flushes) fail($sformatf("link %0d was not flushed", k));
      if (rx_edges[q] != edges) fail($sformatf("quad %0d's receive clock ran while stopped", q));

      // the core side of the quad is in reset although its receive clock stands
      if ((pins.st_lane_lock & (16'h000F << (4 * q))) !== 16'h0 || pins.st_link_up[k] !== 1'b0)
        fail($sformatf("quad %0d held in soft reset with its clock stopped: lanes %b keep lock, link %0d up %b", q,
                       pins.st_lane_lock[4 * q +: 4], k, pins.st_link_up[k]));
      else saw($sformatf("the soft reset of quad %0d acted with its receive clock stopped: its lanes show no lock and link %0d is down",
                         q, k));
      check_status(4'b1 << q);

      // cleared with the clock stopped, the quad stays in reset until its receive domain runs
      release_quads(4'b1 << q);
      wait_cycles(50);
      if (pins.st_link_up[k] !== 1'b0) fail($sformatf("link %0d is up while quad %0d's receive domain has not run its reset", k, q));
      check_status(4'b1 << q);
      if (rx_edges[q] != edges) fail($sformatf("quad %0d's receive clock ran while stopped", q));
      else saw($sformatf("quad %0d's receive clock stopped for %0d cycles with no edge; link %0d flushed; the quad held in reset after the bit cleared",
                         q, vif.cycle - stopped_at, k));
      sources[k].train();

      // The far end sent on while the PHY clock of quad q stood, and those words are lost to
      // its lanes. Without the loss they would lag the link's other quad by the whole stop.
      if (other >= 0) begin
        missed = int'(rx_edges[other] - other_edges);
        for (int l = 4 * q; l < 4 * q + 4; l++) lanes[l].skip(missed);
        $display("  lanes of quad %0d lose the %0d words that quad %0d received during the stop", q, missed, other);
      end
      vif.rx_start_delay_fs[q] = longint'($urandom_range(999)) * 1000;
      vif.rx_stopped[q] = 1'b0;
      wait_cycles(40);
      check_status(4'b0000);
      wait_lock(link_lanes(regs.bifurcation(), k), 0);
      restart_data(k);
      wait_cycles(100);
      check_events();
      events_error_expect[k] = ERROR_CLEAR;
      saw($sformatf("quad %0d left reset once its clock ran, link %0d back", q, k));
    endtask

    task run_stopped();
      phase("bring up four x4 links");
      regs.rx_cfg = 32'h0000_0804;
      randomize_lanes(0, 63);
      bring_up(4, 4'($urandom), 4'b1111, 6);
      wait_cycles(100);
      stopped_soft_reset(1, 1'b1);
      stopped_soft_reset(2, 1'b0);
      drain(4'b1111, 300);

      phase("bring up x4 + x4 + x8");
      randomize_lanes(0, 63);
      bring_up(3, 4'($urandom), 4'b0111, 6);
      wait_cycles(100);
      stopped_soft_reset(3, 1'b1);
      stopped_soft_reset(0, 1'b0);
      drain(4'b0111, 300);
      for (int k = 0; k < 4; k++) check_link_count(k);
      check_events();
    endtask

    // ------------------------------------------------------------------------------------
    // lanes parked in front of full FIFOs: one lane of an x16 link idle, the others overflow,
    // and each flush parks them at the next flit boundary with their FIFOs nearly full

    // cases at entry 34 on the lanes at position 2 of their quad
    function int entry34_cases();
      int count;
      count = 0;
      for (int q = 0; q < 4; q++) count += wrap_cases[4 * q + 2][34];
      return count;
    endfunction

    task run_parkfull();
      int positions [3];
      int idle;
      int flushes;
      int waited;
      int cases;
      int entries;
      positions = '{0, 1, 3};
      phase("bring up x16, an ordered set of one to three SKP words after every flit");
      regs.rx_cfg = 32'h0000_0804;
      randomize_lanes(0, 63);
      bring_up(0, 4'($urandom_range(1)), 4'b0001, 0);
      sources[0].skp_min = 1;
      sources[0].skp_max = 1;
      sources[0].skp_words_min = 1;
      sources[0].skp_words_max = 3;
      wait_cycles(200);
      drain(4'b0001, 300);

      // The idle lane never parks, so the link waits while the others fill up and overflow.
      // Each overflow flushes the link, and they park again one boundary further on.
      idle = 4 * $urandom_range(3) + positions[$urandom_range(2)];
      phase($sformatf("lane %0d in electrical idle, the other lanes parked, overflowing and flushed, a boundary every few words", idle));
      expect_disturbance(0, idle);
      foreach (wrap_cases[l, e]) wrap_cases[l][e] = 0;
      flushes = flush_count[0];
      lanes[idle].lost_words = 1000000;
      waited = 0;
      while (entry34_cases() < 2 && waited < 30000) begin
        wait_cycles(100);
        waited += 100;
      end
      cases = 0;
      entries = 0;
      foreach (wrap_cases[l, e]) begin
        cases += wrap_cases[l][e];
        if (wrap_cases[l][e] > 0) entries++;
      end
      $display("  %0d flushes, %0d parks with a boundary just behind the head, at %0d of the 1024 lane entries", flush_count[0] - flushes,
               cases, entries);
      if (flush_count[0] - flushes < 10) fail($sformatf("link 0 was flushed only %0d times in %0d cycles", flush_count[0] - flushes, waited));
      if (entry34_cases() == 0) fail($sformatf("no lane at position 2 parked with a boundary at entry 34 just behind its head within %0d cycles", waited));
      else saw($sformatf("lanes at position 2 parked %0d times with a boundary at entry 34 just behind the head and none up to entry 38, in %0d cycles",
                         entry34_cases(), waited));

      // With boundaries 16 to 24 flits apart a flush discards more words than the
      // 24-cycle hold-off of lane errors lasts, so the next flush waits for the first
      // lane to overflow, and a lane parked a boundary off would set its time.
      phase("ordered sets every 16 to 24 flits, the lanes still parked and overflowing");
      sources[0].skp_min = 16;
      sources[0].skp_max = 24;
      flushes = flush_count[0];
      wait_cycles(4000);
      if (flush_count[0] - flushes < 20) fail($sformatf("link 0 was flushed only %0d times in 4000 cycles", flush_count[0] - flushes));
      else saw($sformatf("link 0 flushed %0d times in 4000 cycles with boundaries 16 to 24 flits apart", flush_count[0] - flushes));

      // Retrain before the lane comes back, so that the other lanes discard their old data.
      phase($sformatf("the far end retrains, then lane %0d leaves electrical idle", idle));
      sources[0].train();
      wait_cycles(1500);
      lanes[idle].lost_words = 0;
      wait_lock(16'hFFFF, 0);
      os_ignore[idle] = 1'b0;
      restart_data(0);
      saw($sformatf("link 0 back with lane %0d out of electrical idle", idle));
      check_events();
      events_error_expect[0] = ERROR_CLEAR;
      drain(4'b0001, 300);
      check_link_count(0);
      check_events();
    endtask

    // ------------------------------------------------------------------------------------
    // one lane of each x4 link with a corrupted SKP end in every ordered set, until each lane
    // has read the last word of an ordered set against a dissenting lane at every FIFO entry

    function int dissent_covered();
      int count;
      count = 0;
      foreach (dissent_reads[l, e]) if (dissent_reads[l][e] > 0) count++;
      return count;
    endfunction

    task run_dissent();
      int turn [4];
      int waited;
      int missing;
      phase("bring up four x4 links, an ordered set of one to three SKP words after every flit");
      regs.rx_cfg = 32'h0000_0804;
      randomize_lanes(0, 63);
      bring_up(4, 4'($urandom), 4'b1111, 4);
      for (int k = 0; k < 4; k++) begin
        sources[k].skp_min = 1;
        sources[k].skp_max = 1;
        sources[k].skp_words_min = 1;
        sources[k].skp_words_max = 3;
        turn[k] = $urandom_range(3);
      end
      wait_cycles(100);

      // Move the corrupted lane on at every set. A lane that misses two voted boundaries in a
      // row reports an error, and each corrupted SKP end costs its lane one.
      phase("a corrupted SKP end on one lane of each link in every ordered set, the lane changing from set to set");
      foreach (dissent_reads[l, e]) dissent_reads[l][e] = 0;
      waited = 0;
      while (dissent_covered() < 1024 && waited < 40000) begin
        for (int k = 0; k < 4; k++) begin
          if (sources[k].corrupt_skp_end_lane < 0) begin
            turn[k] = (turn[k] + 1 + $urandom_range(2)) % 4;
            sources[k].corrupt_skp_end_lane = turn[k];
          end
        end
        wait_cycles(1);
        waited++;
      end
      for (int k = 0; k < 4; k++) sources[k].corrupt_skp_end_lane = -1;
      missing = 1024 - dissent_covered();
      if (missing > 0) begin
        for (int l = 0; l < 16; l++) begin
          for (int e = 0; e < 64; e++) begin
            if (dissent_reads[l][e] == 0) begin
              $display("  lane %0d entry %0d: no read of an ordered set's last word against one dissenting lane", l, e);
              break;
            end
          end
        end
        fail($sformatf("%0d of the 1024 lane entries saw no read of an ordered set's last word against one dissenting lane within %0d cycles",
                       missing, waited));
      end else begin
        saw($sformatf("every lane read the last word of an ordered set against one dissenting lane at each of its 64 FIFO entries, in %0d cycles",
                      waited));
      end
      wait_cycles(100);
      drain(4'b1111, 300);
      for (int k = 0; k < 4; k++) check_link_count(k);
      check_events();
    endtask

    // ------------------------------------------------------------------------------------

    // leave reset and run one of the lockstep tests, as environment::run does for its own
    task run_lockstep();
      fork
        cfg_driver();
      join_none
      wait_cycles(10);
      #($urandom_range(900, 100));
      vif.rst_n = 1'b1;
      reset_rise_cycle = vif.cycle;
      for (int k = 0; k < 4; k++) count_clear_hi[k] = vif.cycle + 16;
      events_hi_previous = vif.cycle + 16;

      case (test_name)
        "relock": run_relock();
        "marker": run_marker();
        "l0loss": run_l0loss();
        "ppm300": run_ppm300();
        "softreset": run_softreset();
        "rstn": run_rstn();
        "stopped": run_stopped();
        "parkfull": run_parkfull();
        "dissent": run_dissent();
        default: fail($sformatf("unknown lockstep test %s", test_name));
      endcase

      if (response_words.size() != 0) fail("response words left over at the end of the run");
      if (seen == 0) fail("no stimulus was seen to happen");
      for (int k = 0; k < 4; k++) begin
        $display("  link %0d: %0d flits checked, %0d lost to flushes, %0d discarded, %0d flushes, %0d drops", k,
                 board.boards[k].delivered, board.boards[k].lost, board.boards[k].dropped, flush_count[k], drop_count[k]);
      end
      $display("  LOCKSTEP STIMULI: %0d seen", seen);
      $display("[%0.1f ns] %s: done after %0d cycles", $realtime / 1000.0, test_name, vif.cycle);
    endtask

  endclass

endpackage
