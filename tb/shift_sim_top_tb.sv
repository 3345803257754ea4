// Shift, capture and unload through the 32 chains of the ese_top netlist
`timescale 1ns/1ps

module shift_sim_top_tb;

  localparam int CHAINS = 32;
  localparam int TILES = 8;
  localparam int GROUPS = 4;
  localparam int TILE_CHAINS = 4;
  localparam int TOP = TILES;
  localparam real BALANCE = 0.05;

  // Clocks
  // A clock stops low: once its enable falls, the next rising edge is skipped.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  bit   clk_enable = 1'b1;
  bit   hclk_enable = 1'b1;

  always begin
    #0.5;
    if (clk) begin
      clk = 1'b0;
    end else if (clk_enable) begin
      clk = 1'b1;
    end
  end

  always begin
    #1.25;
    if (hclk) begin
      hclk = 1'b0;
    end else if (hclk_enable) begin
      hclk = 1'b1;
    end
  end

  logic                rst_n = 1'b0;
  logic                ahb_hresetn = 1'b0;
  logic                scan_mode = 1'b0;
  logic                scan_en = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;
  logic                scan_phase;
  logic [31:0]         ahb_hrdata;
  logic                ahb_hreadyout;
  logic                ahb_hresp;
  logic                ahb_irq;
  logic [3:0]          pat_batch;
  logic                pat_batch_valid;
  logic [2815:0]       strobe_code;

  ese_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (16'h0),
    .ahb_htrans      (2'b00),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      (32'h0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .ahb_irq         (ahb_irq),
    .pat_repeat_end  (1'b0),
    .pat_batch       (pat_batch),
    .pat_batch_valid (pat_batch_valid),
    .pat_tag         (512'b0),
    .cmp_result      (768'b0),
    .strobe_code     (strobe_code),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_phase      (scan_phase)
  );

  // Root gate outputs by their names in the netlist, index TOP for the top's gate
  logic [TOP:0]     root_clk;
  logic [TILES-1:0] tile_pin_clk;

  assign root_clk[0] = dut.\u_clock_ctrl.u_gate_tile_0.u_icg .GCLK;
  assign root_clk[1] = dut.\u_clock_ctrl.u_gate_tile_1.u_icg .GCLK;
  assign root_clk[2] = dut.\u_clock_ctrl.u_gate_tile_2.u_icg .GCLK;
  assign root_clk[3] = dut.\u_clock_ctrl.u_gate_tile_3.u_icg .GCLK;
  assign root_clk[4] = dut.\u_clock_ctrl.u_gate_tile_4.u_icg .GCLK;
  assign root_clk[5] = dut.\u_clock_ctrl.u_gate_tile_5.u_icg .GCLK;
  assign root_clk[6] = dut.\u_clock_ctrl.u_gate_tile_6.u_icg .GCLK;
  assign root_clk[7] = dut.\u_clock_ctrl.u_gate_tile_7.u_icg .GCLK;
  assign root_clk[TOP] = dut.\u_clock_ctrl.u_gate_top.u_icg .GCLK;

  assign tile_pin_clk[0] = dut.u_tile_0.clk;
  assign tile_pin_clk[1] = dut.u_tile_1.clk;
  assign tile_pin_clk[2] = dut.u_tile_2.clk;
  assign tile_pin_clk[3] = dut.u_tile_3.clk;
  assign tile_pin_clk[4] = dut.u_tile_4.clk;
  assign tile_pin_clk[5] = dut.u_tile_5.clk;
  assign tile_pin_clk[6] = dut.u_tile_6.clk;
  assign tile_pin_clk[7] = dut.u_tile_7.clk;

  function automatic int tile_group(input int tile);
    return (tile + 2 * (tile / 4)) % 4;
  endfunction

  function automatic int chain_group(input int chain);
    return tile_group(chain / TILE_CHAINS);
  endfunction

  int expected_length [CHAINS];
  int expected_inversion [CHAINS];
  int scan_flops;
  int seed;
  int errors = 0;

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

  // Pulse monitor
  // Pulses are counted between falling edges of clk. Cycle 0 of a frame is the one
  // with scan_phase high, which starts with the top's pulse, and group g pulses at the
  // start of cycle g + 1. A scan_out bit may change only in its own group's cycle.
  // Errors are kept by group, and index GROUPS takes the top and scan_phase.
  int  root_pulses [TOP+1];
  int  pin_pulses [TILES];
  bit  monitoring = 1'b0;
  int  phase = 0;
  int  monitored_cycles = 0;
  int  pulse_errors [GROUPS+1];
  int  output_errors [GROUPS];
  int  reported = 0;
  logic [CHAINS-1:0] last_scan_out;
  bit  capturing = 1'b0;
  int  capture_pulses [TOP+1];
  real capture_time [TOP+1];

  for (genvar gate = 0; gate <= TOP; gate++) begin : g_root_count
    always @(posedge root_clk[gate]) begin
      root_pulses[gate]++;
      if (capturing) begin
        capture_pulses[gate]++;
        capture_time[gate] = $realtime;
      end
    end
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_pin_count
    always @(posedge tile_pin_clk[tile]) begin
      pin_pulses[tile]++;
    end
  end

  always @(negedge clk) begin
    if (!monitoring && scan_mode && scan_phase) begin
      monitoring = 1'b1;
      phase = 0;
    end else if (monitoring) begin
      phase = (phase + 1) % 5;
      if (scan_phase != (phase == 0)) begin
        pulse_errors[GROUPS]++;
        report($sformatf("scan_phase is %0b in cycle %0d of the frame", scan_phase, phase));
      end
      if (root_pulses[TOP] != (phase == 0 ? 1 : 0)) begin
        pulse_errors[GROUPS]++;
        report($sformatf("top root gate pulsed %0d times in cycle %0d", root_pulses[TOP], phase));
      end
      for (int tile = 0; tile < TILES; tile++) begin
        if (root_pulses[tile] != (phase == tile_group(tile) + 1 ? 1 : 0)) begin
          pulse_errors[tile_group(tile)]++;
          report($sformatf("tile %0d root gate pulsed %0d times in cycle %0d", tile,
                           root_pulses[tile], phase));
        end
        if (pin_pulses[tile] != (phase == tile_group(tile) + 1 ? 1 : 0)) begin
          pulse_errors[tile_group(tile)]++;
          report($sformatf("u_tile_%0d clk pin pulsed %0d times in cycle %0d", tile,
                           pin_pulses[tile], phase));
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (scan_out[chain] != last_scan_out[chain] && phase != chain_group(chain) + 1) begin
          output_errors[chain_group(chain)]++;
          report($sformatf("scan_out[%0d] changed in cycle %0d", chain, phase));
        end
      end
      monitored_cycles++;
    end
    last_scan_out = scan_out;
    for (int gate = 0; gate <= TOP; gate++) begin
      root_pulses[gate] = 0;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      pin_pulses[tile] = 0;
    end
  end

  task automatic report(input string message);
    reported++;
    if (reported <= 10) begin
      $display("shift_sim: FAIL at %0.1f ns: %s", $realtime, message);
    end
  endtask

  // Clock stop
  // clk stays low from the falling edge that ends a cycle with scan_phase high, and
  // scan_en changes 2 ns after it and 10 ns before clk starts again.
  task automatic change_scan_enable(input logic value);
    clk_enable = 1'b0;
    #2;
    scan_en = value;
    #10;
    clk_enable = 1'b1;
  endtask

  // Shift frames
  // A frame here is the five cycles that pulse groups 0 to 3 and then the top, so it
  // ends with scan_phase high, where the tester may stop clk. scan_in for frame k is
  // applied at the falling edge that ends frame k - 1, and every scan_out is read at the
  // falling edge that ends frame k. That is after every group's pulse of the frame and
  // before its next one, which is inside every strobe window in this zero-delay
  // simulation. A chain of n flops then returns a bit n - 1 frames later.
  typedef bit chain_bits [CHAINS][$];

  task automatic shift_frames(ref chain_bits stimulus, ref chain_bits response);
    int frames = stimulus[0].size();
    for (int frame = 0; frame < frames; frame++) begin
      if (!scan_phase) begin
        $display("shift_sim: FAIL frame %0d does not start after scan_phase", frame);
        errors++;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus[chain][frame];
      end
      repeat (5) @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain].push_back(scan_out[chain]);
      end
    end
  endtask

  initial begin
    chain_bits load_stimulus;
    chain_bits load_response;
    chain_bits unload_stimulus;
    chain_bits unload_response;
    int  mean_length;
    int  window;
    int  flush;
    int  load_random;
    int  unload_random;
    int  learned_length [CHAINS];
    bit  polarity [CHAINS];
    int  checked [CHAINS];
    int  mismatches [CHAINS];
    int  differs_from_held [GROUPS];
    int  differs_from_shifted [GROUPS];
    int  shortest;
    int  longest;
    int  total;
    int  wait_cycles;
    int  length;
    int  loaded;

    #0.1;
    void'($urandom(seed));
    mean_length = scan_flops / CHAINS;
    window = mean_length + mean_length / 4;
    flush = window;
    load_random = window;
    unload_random = 256;

    // Power-up reset
    // Both resets in func for longer than their minimum, then clk and hclk stop low
    // while scan_mode and scan_en rise.
    repeat (24) @(posedge clk);
    @(posedge hclk);
    #0.2;
    ahb_hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (16) @(posedge clk);

    @(negedge clk);
    clk_enable = 1'b0;
    hclk_enable = 1'b0;
    wait (hclk == 1'b0);
    #2;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #10;
    clk_enable = 1'b1;

    // Align to the first scan_phase
    wait_cycles = 0;
    do begin
      @(negedge clk);
      wait_cycles++;
    end while (!scan_phase && wait_cycles < 20);
    if (!scan_phase) begin
      $display("shift_sim: FAIL no scan_phase within 20 cycles of scan_mode");
      $display("shift_sim: FAIL %0d errors", errors + 1);
      $finish;
    end
    $display("shift_sim: scan_phase %0d cycles after clk restarted", wait_cycles);

    // Load: a flush of zeros, one marker and random data
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int frame = 0; frame < flush + 1 + load_random; frame++) begin
        if (frame < flush) begin
          load_stimulus[chain].push_back(1'b0);
        end else if (frame == flush) begin
          load_stimulus[chain].push_back(1'b1);
        end else begin
          load_stimulus[chain].push_back(1'($urandom));
        end
      end
    end
    shift_frames(load_stimulus, load_response);

    // Learn each chain from its marker
    for (int chain = 0; chain < CHAINS; chain++) begin
      polarity[chain] = load_response[chain][flush - 1];
      learned_length[chain] = 0;
      for (int delay = 0; delay < window; delay++) begin
        if (load_response[chain][flush + delay] != polarity[chain]) begin
          learned_length[chain] = delay + 1;
          break;
        end
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
      if (learned_length[chain] == 0) begin
        $display("shift_sim: FAIL chain %0d no marker within %0d frames", chain, window);
        errors++;
        continue;
      end
      for (int frame = learned_length[chain] - 1; frame < load_response[chain].size(); frame++) begin
        checked[chain]++;
        if (load_response[chain][frame] !=
            (load_stimulus[chain][frame - learned_length[chain] + 1] ^ polarity[chain])) begin
          mismatches[chain]++;
        end
      end
    end

    // Capture frame
    capturing = 1'b1;
    change_scan_enable(1'b0);
    repeat (5) @(negedge clk);
    capturing = 1'b0;
    change_scan_enable(1'b1);

    // Unload, with new random data behind the captured values
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int frame = 0; frame < window + unload_random; frame++) begin
        unload_stimulus[chain].push_back(1'($urandom));
      end
    end
    shift_frames(unload_stimulus, unload_response);

    // Captured values, then new data
    // A capture that does nothing returns the load as if the shift had gone on, and a
    // capture frame that shifts returns it one frame early. Both must differ somewhere
    // in every group.
    for (int group = 0; group < GROUPS; group++) begin
      differs_from_held[group] = 0;
      differs_from_shifted[group] = 0;
    end
    loaded = load_stimulus[0].size();
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = learned_length[chain];
      if (length == 0) begin
        continue;
      end
      for (int frame = 0; frame < unload_response[chain].size(); frame++) begin
        if (frame < length - 1) begin
          if (unload_response[chain][frame] !=
              (load_stimulus[chain][loaded + frame - length + 1] ^ polarity[chain])) begin
            differs_from_held[chain_group(chain)]++;
          end
          if (frame < length - 2 && unload_response[chain][frame] !=
              (load_stimulus[chain][loaded + frame - length + 2] ^ polarity[chain])) begin
            differs_from_shifted[chain_group(chain)]++;
          end
        end else begin
          checked[chain]++;
          if (unload_response[chain][frame] !=
              (unload_stimulus[chain][frame - length + 1] ^ polarity[chain])) begin
            mismatches[chain]++;
          end
        end
      end
    end

    // Chain results
    total = 0;
    shortest = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (learned_length[chain] == 0) begin
        continue;
      end
      $display("shift_sim: chain %0d length %0d inversion %0d checked %0d mismatches %0d",
               chain, learned_length[chain], polarity[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] > 0) begin
        $display("shift_sim: FAIL chain %0d returned %0d bits wrong", chain, mismatches[chain]);
        errors++;
      end
      if (checked[chain] < 2 * unload_random) begin
        $display("shift_sim: FAIL chain %0d returned only %0d bits to compare", chain, checked[chain]);
        errors++;
      end
      if (learned_length[chain] != expected_length[chain] ||
          polarity[chain] != 1'(expected_inversion[chain])) begin
        $display("shift_sim: FAIL chain %0d length %0d inversion %0d, netlist %0d and %0d",
                 chain, learned_length[chain], polarity[chain], expected_length[chain],
                 expected_inversion[chain]);
        errors++;
      end
      total += learned_length[chain];
      if (shortest == 0 || learned_length[chain] < shortest) begin
        shortest = learned_length[chain];
      end
      if (learned_length[chain] > longest) begin
        longest = learned_length[chain];
      end
    end

    $display("shift_sim: %0d flops in %0d chains of %0d to %0d, %0d scan flops in the netlist",
             total, CHAINS, shortest, longest, scan_flops);
    if (total != scan_flops) begin
      $display("shift_sim: FAIL chains hold %0d flops, netlist has %0d scan flops", total, scan_flops);
      errors++;
    end
    if (shortest == 0 || real'(longest) > (1.0 + BALANCE) * real'(shortest)) begin
      $display("shift_sim: FAIL chains of %0d to %0d flops are not within 5%% of each other",
               shortest, longest);
      errors++;
    end

    // Capture order and effect
    for (int gate = 0; gate <= TOP; gate++) begin
      if (capture_pulses[gate] != 1) begin
        $display("shift_sim: FAIL capture gave %0s %0d pulses",
                 gate == TOP ? "the top" : $sformatf("tile %0d", gate), capture_pulses[gate]);
        errors++;
      end
    end
    for (int tile = 0; tile < TILES; tile++) begin
      for (int other = 0; other <= TOP; other++) begin
        if (other == TOP || tile_group(other) > tile_group(tile)) begin
          if (capture_time[tile] >= capture_time[other]) begin
            $display("shift_sim: FAIL capture pulse of tile %0d at %0.1f ns is not before %0s at %0.1f ns",
                     tile, capture_time[tile], other == TOP ? "the top" : $sformatf("tile %0d", other),
                     capture_time[other]);
            errors++;
          end
        end
      end
    end
    $display("shift_sim: capture pulses of tiles 0 to 7 at %0.1f, %0.1f, %0.1f, %0.1f, %0.1f, %0.1f, %0.1f, %0.1f ns, the top at %0.1f ns",
             capture_time[0], capture_time[1], capture_time[2], capture_time[3], capture_time[4],
             capture_time[5], capture_time[6], capture_time[7], capture_time[TOP]);
    for (int group = 0; group < GROUPS; group++) begin
      $display("shift_sim: group %0d pulse errors %0d, scan_out errors %0d, capture changed %0d bits against a held load and %0d against a shifted one",
               group, pulse_errors[group], output_errors[group], differs_from_held[group],
               differs_from_shifted[group]);
      if (differs_from_held[group] == 0) begin
        $display("shift_sim: FAIL group %0d capture changed nothing in its chains", group);
        errors++;
      end
      if (differs_from_shifted[group] == 0) begin
        $display("shift_sim: FAIL group %0d capture frame shifted its chains", group);
        errors++;
      end
      errors += pulse_errors[group] + output_errors[group];
    end
    $display("shift_sim: top pulse errors %0d in %0d cycles from the first scan_phase",
             pulse_errors[GROUPS], monitored_cycles);
    errors += pulse_errors[GROUPS];
    if (monitored_cycles == 0) begin
      $display("shift_sim: FAIL no cycle was monitored");
      errors++;
    end

    if (errors == 0) begin
      $display("shift_sim: PASS");
    end else begin
      $display("shift_sim: FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
