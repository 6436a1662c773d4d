// Shifts a pattern through every scan chain and compares it at the scan outputs.
module scan_flush #(
  parameter int CHAINS = 8,
  parameter string LEVEL = ""
) (
  input  logic clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic done
);

  // CHAIN LIST
  // One line a chain: bit, clock port, stages and inversions from scan_in to
  // scan_out.
  string clock_of [CHAINS];
  int stages [CHAINS];
  int inversions [CHAINS];
  bit listed [CHAINS];

  // Pattern bit of a chain at a shift cycle: a walking one in 64 zeros, a
  // walking zero in 64 ones, 64 alternating bits, then random bits. Each
  // chain has its own offsets and seed, so a short between two chains shows.
  function automatic logic pattern_bit(int chain, int cycle);
    int unsigned state;
    if (cycle < 64) begin
      return cycle == 3 + 5 * chain;
    end
    if (cycle < 128) begin
      return cycle != 64 + 3 + 5 * chain;
    end
    if (cycle < 192) begin
      return (cycle + chain) % 2;
    end
    state = 32'h9e3779b9 * (chain + 1) ^ cycle * 32'h85ebca6b;
    state ^= state >> 15;
    state *= 32'hc2b2ae35;
    state ^= state >> 13;
    return state[7];
  endfunction

  initial begin
    string path;
    int file;
    int bit_index;
    string clock_name;
    int count;
    int flop_count;
    int inverted;
    int longest;
    int cycles;
    int errors [CHAINS];
    int checked [CHAINS];
    int first_error [CHAINS];
    logic expected;
    bit failed;

    done = 0;
    scan_in = '0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain list given (+chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read the chain list %s", path);
    end
    while ($fscanf(file, "%d %s %d %d", bit_index, clock_name, count, inverted) == 4) begin
      if (bit_index < 0 || bit_index >= CHAINS) begin
        $fatal(1, "chain %0d is outside scan_in[%0d:0]", bit_index, CHAINS - 1);
      end
      clock_of[bit_index] = clock_name;
      stages[bit_index] = count;
      inversions[bit_index] = inverted;
      listed[bit_index] = 1;
    end
    $fclose(file);

    longest = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        $display("chain %0d is not in the chain list", chain);
        failed = 1;
      end else if (stages[chain] > longest) begin
        longest = stages[chain];
      end
      errors[chain] = 0;
      checked[chain] = 0;
      first_error[chain] = -1;
    end

    // SHIFT
    // The pattern outlasts the longest chain, so that every chain is filled
    // with it and then flushed. Inputs change on the falling edge. After
    // rising edge n a chain of L stages shows the bit sent in cycle n - L + 1.
    cycles = (longest > 192 ? longest : 192) + 32 + longest;
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!listed[chain] || cycle < stages[chain] - 1) continue;
        expected = pattern_bit(chain, cycle - stages[chain] + 1) ^ inversions[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] == 0) begin
            first_error[chain] = cycle;
          end
          errors[chain]++;
        end
      end
      @(negedge clk);
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) continue;
      if (errors[chain] == 0 && checked[chain] > 0) begin
        $display("chain %0d on %s: %0d stages, %0d inversions, %0d bits checked, PASS",
                 chain, clock_of[chain], stages[chain], inversions[chain], checked[chain]);
      end else begin
        $display("chain %0d on %s: %0d stages, %0d inversions, %0d of %0d bits wrong from cycle %0d, FAIL",
                 chain, clock_of[chain], stages[chain], inversions[chain], errors[chain], checked[chain],
                 first_error[chain]);
        failed = 1;
      end
    end
    $display("%0d shift cycles", cycles);
    done = 1;
    if (failed) begin
      $display("SCANFLUSH FAIL");
      $error("scan flush of %s failed", LEVEL);
    end else begin
      $display("SCANFLUSH PASS %s", LEVEL);
    end
  end

endmodule
