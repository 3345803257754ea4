// Shift through the four chains of one ese_tile netlist, clocked directly
`timescale 1ns/1ps

module shift_sim_tile_tb;

  localparam int CHAINS = 4;
  localparam real BALANCE = 0.05;

  logic               clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;
  logic               seq_done;
  logic [351:0]       strobe_code;
  logic [31:0]        unload_data;

  ese_tile dut (
    .clk            (clk),
    .load_valid     (1'b0),
    .rst_n          (1'b1),
    .scan_en        (1'b1),
    .seq_clear      (1'b0),
    .seq_done       (seq_done),
    .seq_repeat_end (1'b0),
    .cmp_result     (96'b0),
    .load_data      (64'b0),
    .load_pair      (4'b0),
    .load_slot      (2'b0),
    .pat_tag        (64'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .strobe_code    (strobe_code),
    .unload_data    (unload_data),
    .unload_pair    (4'b0),
    .unload_slot    (2'b0)
  );

  always #0.5 clk = ~clk;

  int expected_length [CHAINS];
  int expected_inversion [CHAINS];
  int scan_flops;
  int seed;
  int errors = 0;

  // Netlist figures from the chain trace
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), expected_length[chain]) ||
          !$value$plusargs($sformatf("inversion_%0d=%%d", chain), expected_inversion[chain])) begin
        $display("shift_sim: FAIL no traced length or inversion for chain %0d", chain);
        $finish;
      end
    end
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("shift_sim: FAIL no scan flop count");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
  end

  // Stimulus and responses, one entry a clock
  // The marker window is twice the mean chain, and the flush is as long, so a
  // chain that is far too long shows up as a missing marker.
  int window;
  int flush;
  int cycles;
  bit stimulus [CHAINS][$];
  bit response [CHAINS][$];

  initial begin
    int random_bits;
    int learned_length [CHAINS];
    bit polarity [CHAINS];
    int total;
    int shortest;
    int longest;
    int checked;
    int mismatches;
    int first_mismatch;

    #0.1;
    void'($urandom(seed));
    window = 2 * scan_flops / CHAINS + 64;
    flush = window;
    random_bits = window;
    cycles = flush + 1 + random_bits + window;

    // Flush with zeros, one marker, then random data
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < flush) begin
          stimulus[chain].push_back(1'b0);
        end else if (cycle == flush) begin
          stimulus[chain].push_back(1'b1);
        end else begin
          stimulus[chain].push_back(1'($urandom));
        end
      end
    end

    // Shift
    // The input for a cycle is applied at the falling edge, and the output is read
    // just before it, so a chain of n flops returns a bit n entries later.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain].push_back(scan_out[chain]);
        scan_in[chain] = stimulus[chain][cycle];
      end
    end

    // Learn each chain from its marker, then compare every bit
    total = 0;
    shortest = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      polarity[chain] = response[chain][flush];
      learned_length[chain] = 0;
      for (int delay = 1; delay <= window; delay++) begin
        if (response[chain][flush + delay] != polarity[chain]) begin
          learned_length[chain] = delay;
          break;
        end
      end
      if (learned_length[chain] == 0) begin
        $display("shift_sim: FAIL chain %0d no marker within %0d clocks", chain, window);
        errors++;
        continue;
      end

      checked = 0;
      mismatches = 0;
      first_mismatch = -1;
      for (int cycle = learned_length[chain]; cycle < cycles; cycle++) begin
        checked++;
        if (response[chain][cycle] != (stimulus[chain][cycle - learned_length[chain]] ^ polarity[chain])) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = cycle;
          end
        end
      end
      total += learned_length[chain];
      if (shortest == 0 || learned_length[chain] < shortest) begin
        shortest = learned_length[chain];
      end
      if (learned_length[chain] > longest) begin
        longest = learned_length[chain];
      end

      $display("shift_sim: chain %0d length %0d inversion %0d checked %0d mismatches %0d",
               chain, learned_length[chain], polarity[chain], checked, mismatches);
      if (mismatches > 0) begin
        $display("shift_sim: FAIL chain %0d first mismatch at clock %0d", chain, first_mismatch);
        errors++;
      end
      if (learned_length[chain] != expected_length[chain] || polarity[chain] != 1'(expected_inversion[chain])) begin
        $display("shift_sim: FAIL chain %0d length %0d inversion %0d, netlist %0d and %0d",
                 chain, learned_length[chain], polarity[chain], expected_length[chain],
                 expected_inversion[chain]);
        errors++;
      end
    end

    if (real'(longest) > (1.0 + BALANCE) * real'(shortest)) begin
      $display("shift_sim: FAIL chains of %0d to %0d flops are not within 5%% of each other",
               shortest, longest);
      errors++;
    end
    if (total != scan_flops) begin
      $display("shift_sim: FAIL chains hold %0d flops, netlist has %0d scan flops", total, scan_flops);
      errors++;
    end
    $display("shift_sim: %0d flops in %0d chains of %0d to %0d, %0d scan flops in the netlist",
             total, CHAINS, shortest, longest, scan_flops);

    if (errors == 0) begin
      $display("shift_sim: PASS");
    end else begin
      $display("shift_sim: FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
