// Scan shift through every chain

  localparam int HALF_PERIOD = 5;
  localparam int MARKER_BITS = 16;

  int chain_clock [CHAINS];
  int chain_length [CHAINS];
  bit chain_inverted [CHAINS];
  bit chain_listed [CHAINS];
  int chain_errors [CHAINS];
  int errors = 0;

  // Alternate ones and zeros until the chain is full, then send a marker of
  // eight fixed bits and the chain's index, then alternate again.
  function automatic logic pattern(int chain, int step);
    logic [MARKER_BITS-1:0] marker;
    int offset;
    marker = {8'b11100100, 8'(chain)};
    offset = step - chain_length[chain];
    if (offset >= 0 && offset < MARKER_BITS) begin
      return marker[MARKER_BITS-1-offset];
    end
    return step[0];
  endfunction

  // Read the chain table written from the netlist
  task automatic read_chains();
    string path;
    int file;
    int chain;
    int clock;
    int length;
    int inverted;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: can't open %s", path);
    end
    while ($fscanf(file, "%d %d %d %d\n", chain, clock, length, inverted) == 4) begin
      if (chain < 0 || chain >= CHAINS || clock < 0 || clock >= CLOCKS || length < 1) begin
        $fatal(1, "scan shift: bad row for chain %0d in %s", chain, path);
      end
      chain_clock[chain] = clock;
      chain_length[chain] = length;
      chain_inverted[chain] = inverted[0];
      chain_listed[chain] = 1'b1;
    end
    $fclose(file);
    foreach (chain_listed[index]) begin
      if (!chain_listed[index]) begin
        $fatal(1, "scan shift: chain %0d is missing from %s", index, path);
      end
    end
  endtask

  // Shift the chains of one clock, with every other clock held low
  task automatic shift_clock(int clock);
    int longest = 0;
    int count = 0;
    int steps;
    logic expected;
    foreach (chain_clock[chain]) begin
      if (chain_clock[chain] == clock) begin
        longest = chain_length[chain] > longest ? chain_length[chain] : longest;
        count++;
      end
    end
    if (count == 0) begin
      return;
    end
    steps = 2 * longest + MARKER_BITS + 8;
    $display("scan shift: %0d chains on %s, %0d cycles", count, clock_names[clock], steps);
    for (int step = 0; step < steps; step++) begin
      foreach (chain_clock[chain]) begin
        scan_in[chain] = chain_clock[chain] == clock ? pattern(chain, step) : 1'b0;
      end
      #HALF_PERIOD;
      clocks[clock] = 1'b1;
      #1;

      // The bit sent before edge k leaves the last flop after edge k + length - 1.
      foreach (chain_clock[chain]) begin
        if (chain_clock[chain] != clock || step < chain_length[chain] - 1) begin
          continue;
        end
        expected = pattern(chain, step - chain_length[chain] + 1) ^ chain_inverted[chain];
        if (scan_out[chain] !== expected) begin
          if (chain_errors[chain] < 3) begin
            $display("scan shift: chain %0d cycle %0d reads %b, expected %b", chain, step, scan_out[chain], expected);
          end
          chain_errors[chain]++;
        end
      end
      #(HALF_PERIOD - 1);
      clocks[clock] = 1'b0;
    end
  endtask

  initial begin
    clocks = '0;
    scan_in = '0;
    read_chains();
    for (int clock = 0; clock < CLOCKS; clock++) begin
      shift_clock(clock);
    end
    foreach (chain_errors[chain]) begin
      $display("scan shift: chain %0d on %s, %0d flops %s, %s", chain, clock_names[chain_clock[chain]],
               chain_length[chain], chain_inverted[chain] ? "inverting" : "in phase",
               chain_errors[chain] == 0 ? "marker on time" : $sformatf("%0d wrong bits", chain_errors[chain]));
      errors += chain_errors[chain] != 0;
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", errors, CHAINS);
    end
    $finish;
  end
