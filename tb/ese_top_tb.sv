// Self-checking top-level testbench of ese_top
`timescale 1ns/1ps

module ese_top_tb;
  import ese_pkg::*;

  localparam int QUEUE = 8192;
  localparam int OPS = 8192;
  localparam int LOG_LIMIT = 30;
  localparam int RESET_CYCLES = 16;
  localparam int AHB_TIMEOUT = 4000;

  // LAST_SWAP by kind of swap
  localparam int SWAP_ROWS = 16 * SLOTS;
  localparam int SWAP_LOAD_ONLY = SWAP_ROWS;
  localparam int SWAP_UNLOAD_ONLY = SWAP_ROWS;
  localparam int SWAP_BOTH = SWAP_ROWS + 3;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_BATCH_COUNT = 16'h000C;
  localparam logic [15:0] REG_REPEAT_LIMIT = 16'h0010;
  localparam logic [15:0] REG_LAST_REPEATS = 16'h0014;
  localparam logic [15:0] REG_LAST_SWAP = 16'h0018;
  localparam logic [15:0] REG_BATCH_ENTRY = 16'h0040;
  localparam logic [31:0] ID_VALUE = 32'h5E5E_0000 | SLOTS;
  localparam logic [31:0] ENTRY_MASK = 32'((1 << (4 * SLOTS)) - 1);

  localparam int OP_WRITE = 1;
  localparam int OP_WRITE_ERROR = 2;
  localparam int OP_WRITE_EITHER = 3;
  localparam int OP_READ = 4;
  localparam int OP_READ_ERROR = 5;

  // Clocks
  real period_ns;
  real hclk_period_ns;
  bit clk_enable;
  logic clk;
  logic hclk;

  initial begin
    clk = 0;
    clk_enable = 1;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (clk_enable || clk) begin
        clk = ~clk;
      end
    end
  end

  // The fabric clock starts at an odd phase, and a run may detune it to walk that phase
  initial begin
    int hclk_ps;
    hclk = 0;
    hclk_period_ns = 2.5;
    if ($value$plusargs("hclk_ps=%d", hclk_ps)) begin
      hclk_period_ns = hclk_ps / 1000.0;
    end
    #0.37;
    forever begin
      hclk = 1;
      #(hclk_period_ns / 2.0);
      hclk = 0;
      #(hclk_period_ns / 2.0);
    end
  end

  // Device under test
  logic rst_n;
  logic ahb_hresetn;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic ahb_irq;
  logic pat_repeat_end;
  logic [3:0] pat_batch;
  logic pat_batch_valid;
  logic [PINS*TAG_BITS-1:0] pat_tag;
  logic [PINS*3-1:0] cmp_result;
  logic [PINS*CODE_BITS-1:0] strobe_code;
  logic scan_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic scan_phase;

  ese_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .ahb_irq         (ahb_irq),
    .pat_repeat_end  (pat_repeat_end),
    .pat_batch       (pat_batch),
    .pat_batch_valid (pat_batch_valid),
    .pat_tag         (pat_tag),
    .cmp_result      (cmp_result),
    .strobe_code     (strobe_code),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_phase      (scan_phase)
  );

  ese_pin_env u_env (
    .clk             (clk),
    .rst_n           (rst_n),
    .strobe_code     (strobe_code),
    .pat_batch       (pat_batch),
    .pat_batch_valid (pat_batch_valid),
    .scan_mode       (scan_mode),
    .pat_tag         (pat_tag),
    .cmp_result      (cmp_result),
    .pat_repeat_end  (pat_repeat_end)
  );

  // Bookkeeping
  string test;
  int errors;
  int next_search;
  int result_reads;
  int result_mismatches;
  int swap_max;
  int bisect_max;

  function automatic void fail(input string text);
    errors++;
    if (errors <= LOG_LIMIT) begin
      $display("ERROR at %0.1f ns: %s", $realtime, text);
    end
  endfunction

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // AHB-Lite master

  // hready is the slave's own hreadyout while it owns the data phase; another
  // slave's wait states are modelled by other_ready
  logic data_phase_ours;
  logic other_ready;
  assign ahb_hready = data_phase_ours ? ahb_hreadyout : other_ready;

  always @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      data_phase_ours <= 1'b0;
    end else if (ahb_hready) begin
      data_phase_ours <= ahb_hsel;
    end
  end

  logic [15:0] queue_address [QUEUE];
  logic queue_write [QUEUE];
  logic [2:0] queue_size [QUEUE];
  logic [31:0] queue_wdata [QUEUE];
  logic [31:0] queue_rdata [QUEUE];
  bit queue_error [QUEUE];
  bit queue_done [QUEUE];
  int queue_op [QUEUE];
  int queue_count;
  bit bus_aborted;
  longint bus_cycles;

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 16'h0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
  endtask

  task automatic queue_add(input bit write, input logic [15:0] address, input logic [31:0] data,
                           input logic [2:0] size, input int op);
    queue_address[queue_count] = address;
    queue_write[queue_count] = write;
    queue_size[queue_count] = size;
    queue_wdata[queue_count] = data;
    queue_op[queue_count] = op;
    queue_done[queue_count] = 0;
    queue_error[queue_count] = 0;
    queue_rdata[queue_count] = '0;
    queue_count++;
  endtask

  // Inputs change 0.3 ns after the rising edge of hclk, within the 1 ns input budget
  localparam real DRIVE_DELAY = 0.3;
  realtime hclk_rise;

  always @(posedge hclk) begin
    hclk_rise = $realtime;
  end

  task automatic align_drive();
    if ($realtime - hclk_rise < DRIVE_DELAY) begin
      #(hclk_rise + DRIVE_DELAY - $realtime);
    end else begin
      @(posedge hclk);
      #(DRIVE_DELAY);
    end
  endtask

  // Runs the queue as back-to-back pipelined transfers. On the first cycle of
  // an ERROR the pipelined transfer is cancelled and issued again afterwards.
  task automatic bus_run();
    int next_item;
    int address_item;
    int data_item;
    int held_item;
    int waits;
    bit cancel;
    next_item = 0;
    address_item = -1;
    data_item = -1;
    held_item = -1;
    waits = 0;
    cancel = 0;
    bus_aborted = 0;
    align_drive();
    while (next_item < queue_count || address_item >= 0 || data_item >= 0 || held_item >= 0) begin
      if (!ahb_hresetn) begin
        bus_aborted = 1;
        break;
      end
      if (address_item < 0 && !cancel) begin
        if (held_item >= 0) begin
          address_item = held_item;
          held_item = -1;
        end else if (next_item < queue_count) begin
          address_item = next_item;
          next_item++;
        end
      end
      if (address_item >= 0 && !cancel) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = queue_address[address_item];
        ahb_hwrite = queue_write[address_item];
        ahb_hsize = queue_size[address_item];
      end else begin
        drive_idle();
      end
      ahb_hwdata = (data_item >= 0) ? queue_wdata[data_item] : 32'h0;

      @(posedge hclk);
      bus_cycles++;
      if (!ahb_hresetn) begin
        bus_aborted = 1;
        break;
      end
      if (ahb_hready) begin
        if (data_item >= 0) begin
          queue_error[data_item] = ahb_hresp;
          queue_rdata[data_item] = ahb_hrdata;
          queue_done[data_item] = 1;
        end
        data_item = cancel ? -1 : address_item;
        address_item = -1;
        cancel = 0;
        waits = 0;
      end else begin
        waits++;
        if (data_item >= 0 && ahb_hresp && address_item >= 0 && !cancel) begin
          held_item = address_item;
          address_item = -1;
          cancel = 1;
        end
        if (waits > AHB_TIMEOUT) begin
          fail($sformatf("AHB transfer to 0x%04h never completed", queue_address[data_item]));
          bus_aborted = 1;
          break;
        end
      end
      #(DRIVE_DELAY);
    end
    drive_idle();
    ahb_hwdata = 32'h0;
  endtask

  // Outputs settle within 1 ns of the rising edge of hclk and hold until the next one
  logic [34:0] ahb_settled;
  bit ahb_settled_valid;

  always @(posedge hclk) begin
    if (ahb_settled_valid && ahb_hresetn === 1'b1 && scan_mode === 1'b0) begin
      if ({ahb_hreadyout, ahb_hresp, ahb_irq} !== ahb_settled[34:32]
          || (ahb_settled[34] && ahb_hrdata !== ahb_settled[31:0])) begin
        fail("an AHB-Lite output changed later than 1 ns after the rising edge of hclk");
      end
    end
    ahb_settled_valid = 0;
    #1.0;
    ahb_settled = {ahb_hreadyout, ahb_hresp, ahb_irq, ahb_hrdata};
    ahb_settled_valid = ahb_hresetn === 1'b1;
  end

  task automatic bus_write(input logic [15:0] address, input logic [31:0] data, output bit error);
    queue_count = 0;
    queue_add(1, address, data, 3'd2, -1);
    bus_run();
    error = queue_error[0] || !queue_done[0];
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data, output bit error);
    queue_count = 0;
    queue_add(0, address, 32'h0, 3'd2, -1);
    bus_run();
    data = queue_rdata[0];
    error = queue_error[0] || !queue_done[0];
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data);
    bit error;
    bus_write(address, data, error);
    if (error) begin
      fail($sformatf("write of 0x%08h to 0x%04h ended with ERROR", data, address));
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    bit error;
    bus_read(address, data, error);
    if (error) begin
      fail($sformatf("read of 0x%04h ended with ERROR", address));
    end else if (((data ^ expected) & mask) != 0) begin
      fail($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h", address, data, expected));
    end
  endtask

  // Operations of the vector set

  logic [95:0] op_mem [OPS];
  int op_count;

  task automatic load_ops(input string name);
    for (int index = 0; index < OPS; index++) begin
      op_mem[index] = '0;
    end
    $readmemh({"tests/cases/", name, "/ops.hex"}, op_mem);
    op_count = 0;
    while (op_count < OPS && op_mem[op_count][95:92] != 4'd0) begin
      op_count++;
    end
  endtask

  function automatic bit is_start(input logic [95:0] op);
    return int'(op[95:92]) == OP_WRITE && op[79:64] == REG_CTRL && op[0];
  endfunction

  task automatic check_queue();
    for (int item = 0; item < queue_count; item++) begin
      logic [95:0] op;
      int kind;
      logic [31:0] mask;
      logic [31:0] data;
      logic [15:0] address;
      op = op_mem[queue_op[item]];
      kind = int'(op[95:92]);
      address = op[79:64];
      mask = op[63:32];
      data = op[31:0];
      if (!queue_done[item]) begin
        fail($sformatf("transfer to 0x%04h did not complete", address));
        continue;
      end
      case (kind)
        OP_WRITE: begin
          if (queue_error[item]) begin
            fail($sformatf("write of 0x%08h to 0x%04h ended with ERROR", data, address));
          end
        end
        OP_WRITE_ERROR: begin
          if (!queue_error[item]) begin
            fail($sformatf("write of 0x%08h to 0x%04h (size %0d) was not refused", data, address, op[90:88]));
          end
        end
        OP_READ: begin
          if (address >= 16'h8000 && address < 16'hC000 && mask != 0) begin
            result_reads++;
          end
          if (queue_error[item]) begin
            fail($sformatf("read of 0x%04h ended with ERROR", address));
          end else if (((queue_rdata[item] ^ data) & mask) != 0) begin
            fail($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                           address, queue_rdata[item], data, mask));
            if (address >= 16'h8000 && address < 16'hC000) begin
              result_mismatches++;
            end
          end
        end
        OP_READ_ERROR: begin
          if (!queue_error[item]) begin
            fail($sformatf("read of 0x%04h (size %0d) was not refused", address, op[90:88]));
          end
        end
        default: begin
          // either response is allowed, as for a write to a read-only register
        end
      endcase
    end
  endtask

  // Runs every operation of one phase, pipelined. A START arms the pattern
  // sequencer with the next search just before it is written.
  task automatic run_phase(input int phase);
    queue_count = 0;
    for (int index = 0; index < op_count; index++) begin
      logic [95:0] op;
      op = op_mem[index];
      if (int'(op[87:80]) != phase) begin
        continue;
      end
      if (is_start(op)) begin
        bus_run();
        check_queue();
        queue_count = 0;
        u_env.arm(next_search);
        next_search++;
      end
      queue_add(int'(op[95:92]) <= OP_WRITE_EITHER, op[79:64], op[31:0], op[90:88], index);
    end
    bus_run();
    check_queue();
  endtask

  // Resets and searches

  task automatic power_on_reset();
    rst_n = 0;
    ahb_hresetn = 0;
    wait_clk(RESET_CYCLES + 4);
    @(posedge hclk);
    #0.1 ahb_hresetn = 1;
    #0.23 rst_n = 1;
    wait_core_ready(100);
  endtask

  // Accesses get ERROR until the core is ready, then the first one completes
  task automatic wait_core_ready(input int tries);
    logic [31:0] data;
    bit error;
    for (int attempt = 0; attempt < tries; attempt++) begin
      bus_read(REG_ID, data, error);
      if (!error) begin
        if (data != ID_VALUE) begin
          fail($sformatf("ID read 0x%08h after reset", data));
        end
        return;
      end
    end
    fail("core not ready after reset");
  endtask

  task automatic core_reset_pulse(input int cycles);
    rst_n = 0;
    #(cycles * period_ns);
    rst_n = 1;
  endtask

  task automatic fabric_reset_pulse();
    ahb_hresetn = 0;
    @(posedge hclk);
    #0.1 ahb_hresetn = 1;
  endtask

  task automatic wait_search_end(input int limit_cycles);
    logic [31:0] status;
    bit error;
    longint start;
    start = u_env.cycle;
    forever begin
      bus_read(REG_STATUS, status, error);
      if (!error && !status[0]) begin
        if (!status[1]) begin
          fail("search ended without DONE");
        end
        return;
      end
      if (u_env.cycle - start > limit_cycles) begin
        fail("search did not end");
        return;
      end
      wait_clk(40);
    end
  endtask

  task automatic wait_rises(input int count, input int limit_cycles);
    longint start;
    start = u_env.cycle;
    while (u_env.rises_seen < count && u_env.cycle - start < limit_cycles) begin
      @(posedge clk);
    end
    if (u_env.rises_seen < count) begin
      fail("pat_batch_valid did not rise");
    end
  endtask

  task automatic wait_falls(input int count, input int limit_cycles);
    longint start;
    start = u_env.cycle;
    while (u_env.falls_seen < count && u_env.cycle - start < limit_cycles) begin
      @(posedge clk);
    end
    if (u_env.falls_seen < count) begin
      fail("pat_batch_valid did not fall");
    end
  endtask

  task automatic check_last_swap(input int expected);
    logic [31:0] data;
    bit error;
    bus_read(REG_LAST_SWAP, data, error);
    if (error || int'(data) != expected) begin
      fail($sformatf("LAST_SWAP read 0x%08h, expected %0d", data, expected));
    end
    if (!error && int'(data[7:0]) > swap_max) begin
      swap_max = int'(data[7:0]);
    end
  endtask

  task automatic check_last_repeats();
    logic [31:0] data;
    bit error;
    int last;
    last = u_env.batches_seen - 1;
    bus_read(REG_LAST_REPEATS, data, error);
    if (last < 0 || error || int'(data) != u_env.record_measured[last]) begin
      fail($sformatf("LAST_REPEATS read 0x%08h, %0d measured at the ports",
                     data, last < 0 ? -1 : u_env.record_measured[last]));
    end
  endtask

  function automatic int phase_count();
    return op_count > 0 ? int'(op_mem[op_count - 1][87:80]) + 1 : 0;
  endfunction

  // Directed searches, each a phase of setup and START and a phase of expected reads
  task automatic run_search_case(input string name);
    u_env.load(name);
    load_ops(name);
    power_on_reset();
    for (int phase = 0; phase < phase_count(); phase += 2) begin
      run_phase(phase);
      wait_search_end(200000);
      check_last_swap(SWAP_UNLOAD_ONLY);
      check_last_repeats();
      run_phase(phase + 1);
    end
  endtask

  // Runs

  task automatic run_workload();
    logic [31:0] data;
    bit error;
    real search_start;
    real search_end;
    int count;
    int best_delay;
    real accept;

    u_env.load("workload");
    load_ops("workload");
    power_on_reset();
    run_phase(0);
    search_start = $realtime;
    count = u_env.batch_count;

    for (int index = 0; index < count; index++) begin
      wait_rises(index + 1, 20000);
      wait_clk(16);
      check_last_swap(index == 0 ? SWAP_LOAD_ONLY : SWAP_BOTH);
      wait_falls(index + 1, 20000);
      if (index == 2) begin
        search_end = $realtime;
      end
      bus_read(REG_LAST_REPEATS, data, error);
      if (error || int'(data) != u_env.record_measured[index]) begin
        fail($sformatf("LAST_REPEATS read 0x%08h after batch %0d, %0d measured at the ports",
                       data, index, u_env.record_measured[index]));
      end
      if (u_env.batch_full_range[index] && int'(data[15:0]) > bisect_max) begin
        bisect_max = int'(data[15:0]);
      end
      $display("batch %0d: %0d repeat ends while pat_batch_valid was high, %0d of them measured",
               index, u_env.record_markers[index], u_env.record_measured[index]);
    end

    fork
      begin
        wait (ahb_irq === 1'b1);
      end
      begin
        wait_clk(5000);
      end
    join_any
    disable fork;
    if (ahb_irq !== 1'b1) begin
      fail("ahb_irq did not rise at the end of the search");
    end
    check_last_swap(SWAP_UNLOAD_ONLY);
    if (u_env.swaps_timed != count - 1) begin
      fail($sformatf("%0d of %0d swaps between batches timed at the ports", u_env.swaps_timed, count - 1));
    end
    run_phase(1);

    best_delay = 99;
    for (int delay = 6; delay >= 1; delay--) begin
      if (u_env.compared[delay] > 0 && u_env.mismatch[delay] == 0) begin
        best_delay = delay;
      end
    end
    accept = 0.0;
    if (u_env.offered_slots > 0 && result_reads > 0) begin
      accept = 100.0 * u_env.offered / u_env.offered_slots * (result_reads - result_mismatches) / result_reads;
    end

    $display("FIGURE compare_accept_pct %0.2f", accept);
    $display("FIGURE tag_to_strobe_cycles %0d", best_delay);
    $display("FIGURE repeat_end_to_strobe_cycles %0d", u_env.repeat_end_latency);
    $display("FIGURE swap_cycles %0d", swap_max);
    $display("FIGURE bisect_repeats %0d", bisect_max);
    $display("FIGURE search_start_ns %0.1f", search_start);
    $display("FIGURE search_end_ns %0.1f", search_end);
    if (best_delay == 99 || u_env.repeat_end_latency == 0 || bisect_max == 0) begin
      fail("a workload figure was not measured");
    end
  endtask

  task automatic run_idle();
    real idle_start;
    u_env.load("idle");
    load_ops("idle");
    power_on_reset();

    // Markers and tags with no search change nothing
    wait_clk(200);
    u_env.parked = 1;
    wait_clk(10);
    idle_start = $realtime;
    run_phase(0);
    wait_clk(500);
    if (ahb_irq !== 1'b0) begin
      fail("ahb_irq high with no search");
    end
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  // scan_phase must be high in exactly one cycle of every five
  int phase_gap;
  int phase_highs;
  bit phase_check;

  always @(negedge clk) begin
    if (phase_check) begin
      scan_in = $urandom;
      phase_gap++;
      if (scan_phase === 1'b1) begin
        if (phase_highs > 0 && phase_gap != 5) begin
          fail($sformatf("scan_phase high %0d cycles after the previous pulse", phase_gap));
        end
        if (phase_highs == 0 && phase_gap > 5) begin
          fail("first scan_phase pulse came late");
        end
        phase_highs++;
        phase_gap = 0;
      end else if (scan_phase !== 1'b0) begin
        fail("scan_phase unknown");
      end
    end
  end

  task automatic stop_clock_after_phase();
    @(negedge clk iff scan_phase === 1'b1);
    @(posedge clk);
    clk_enable = 0;
    #(2.0 * period_ns);
  endtask

  task automatic run_shift();
    real shift_start;
    power_on_reset();
    u_env.parked = 1;
    wait_clk(4);

    clk_enable = 0;
    #(2.0 * period_ns);
    scan_mode = 1;
    scan_en = 1;
    phase_gap = 0;
    phase_highs = 0;
    phase_check = 1;
    #0.3 clk_enable = 1;
    shift_start = $realtime;
    wait_clk(1500);

    // One capture frame, with clk stopped around each change of scan_en
    stop_clock_after_phase();
    scan_en = 0;
    #0.3 clk_enable = 1;
    wait_clk(5);
    stop_clock_after_phase();
    scan_en = 1;
    #0.3 clk_enable = 1;
    wait_clk(500);

    phase_check = 0;
    if (phase_highs < 390) begin
      fail($sformatf("only %0d shift pulses of the top seen", phase_highs));
    end
    $display("FIGURE shift_start_ns %0.1f", shift_start);
    $display("FIGURE shift_end_ns %0.1f", $realtime);
  endtask

  task automatic run_batches();
    int rises_before;
    u_env.load("batches");
    load_ops("batches");
    power_on_reset();

    // Search A: the last rows are read as each swap starts
    run_phase(0);
    for (int index = 0; index < 3; index++) begin
      wait_falls(index + 1, 20000);
      wait_clk(4);
      run_phase(1 + index);
    end
    wait_search_end(20000);
    check_last_repeats();
    run_phase(4);

    // Search B: a settings write around the start of every swap
    rises_before = u_env.rises_seen;
    run_phase(5);
    for (int index = 1; index < 16; index++) begin
      longint target;
      wait_rises(rises_before + index, 20000);
      while (u_env.skip_cycle < u_env.rise_cycle && u_env.in_batch) begin
        @(posedge clk);
      end
      target = u_env.next_marker - 8 + (index * 7) % 24;
      while (u_env.cycle < target) begin
        @(posedge clk);
      end
      run_phase(5 + index);
    end
    wait_search_end(20000);
    check_last_swap(SWAP_UNLOAD_ONLY);
    check_last_repeats();
    run_phase(21);
    report_marker_offsets();
  endtask

  // Markers of the sweep around each rise of pat_batch_valid, as seen at the ports
  task automatic report_marker_offsets();
    int seen;
    int first;
    int last;
    seen = 0;
    first = 99;
    last = -99;
    for (int offset = -60; offset <= 10; offset++) begin
      if (u_env.rise_offset_seen[offset]) begin
        seen++;
        if (offset < first) begin
          first = offset;
        end
        last = offset;
      end
    end
    $display("markers fell on %0d cycles from %0d to %0d around the rises of pat_batch_valid", seen, first, last);
    if (!u_env.rise_offset_seen[0]) begin
      fail("no marker fell in the cycle in which pat_batch_valid rose");
    end
  endtask

  task automatic check_irq(input logic expected);
    wait_clk(12);
    if (ahb_irq !== expected) begin
      fail($sformatf("ahb_irq is %b, expected %b", ahb_irq, expected));
    end
  endtask

  task automatic run_regs();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    u_env.load("regs");
    load_ops("regs");
    power_on_reset();
    run_phase(0);

    // IDLE and BUSY transfers get a zero-wait OKAY
    for (int kind = 0; kind < 2; kind++) begin
      align_drive();
      ahb_hsel = 1'b1;
      ahb_htrans = kind[1:0];
      ahb_haddr = REG_REPEAT_LIMIT;
      ahb_hwrite = 1'b1;
      align_drive();
      drive_idle();
      ahb_hwdata = 32'hFFFF_FFFF;
      @(posedge hclk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("htrans %0d was not a zero-wait OKAY", kind));
      end
    end

    // A transfer to another slave is ignored
    align_drive();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_REPEAT_LIMIT;
    ahb_hwrite = 1'b1;
    align_drive();
    drive_idle();
    ahb_hwdata = 32'h0000_0777;
    align_drive();
    expect_read(REG_REPEAT_LIMIT, 32'h0000_2345, 32'hFFFF_FFFF);

    // Our address phase waits while another slave holds hready low
    align_drive();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_haddr = 16'hF000;
    ahb_hwrite = 1'b0;
    align_drive();
    other_ready = 1'b0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_REPEAT_LIMIT;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    repeat (3) begin
      align_drive();
    end
    other_ready = 1'b1;
    align_drive();
    drive_idle();
    ahb_hwdata = 32'h0000_1234;
    @(posedge hclk);
    while (ahb_hready !== 1'b1) begin
      @(posedge hclk);
    end
    if (ahb_hresp !== 1'b0) begin
      fail("write after another slave's wait states ended with ERROR");
    end
    expect_read(REG_REPEAT_LIMIT, 32'h0000_1234, 32'hFFFF_FFFF);
    expect_write(REG_REPEAT_LIMIT, 32'h0000_2345);

    run_phase(1);
    run_phase(2);
    wait_search_end(20000);
    check_irq(1'b1);
    check_last_repeats();
    run_phase(3);
    check_irq(1'b1);
    expect_write(REG_CTRL, 32'h0);
    check_irq(1'b0);
    expect_write(REG_CTRL, 32'h100);
    check_irq(1'b1);
    check_last_swap(SWAP_UNLOAD_ONLY);

    // DONE stays set through a search started with DONE set
    run_phase(4);
    forever begin
      bus_read(REG_STATUS, status, error);
      if (error || !status[1]) begin
        fail($sformatf("STATUS read 0x%08h while a search started with DONE set", status));
      end
      if (error || !status[0]) begin
        break;
      end
      wait_clk(20);
    end
    check_irq(1'b1);
    check_last_repeats();
    run_phase(5);
    check_irq(1'b0);
    bus_read(REG_CTRL, data, error);
    if (error || data != 32'h100) begin
      fail($sformatf("CTRL read 0x%08h at the end", data));
    end
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    bit error;
    int first_okay;
    int rises;
    u_env.load("core_reset");
    load_ops("core_reset");
    power_on_reset();
    run_phase(0);
    wait_search_end(20000);
    check_last_repeats();
    run_phase(1);

    // Reset in the first batch of a search, during a result read
    rises = u_env.rises_seen;
    run_phase(2);
    wait_rises(rises + 1, 20000);
    while (u_env.measured < 1 && u_env.in_batch) begin
      @(posedge clk);
    end
    queue_count = 0;
    queue_add(0, 16'h8000, 32'h0, 3'd2, -1);
    fork
      bus_run();
      begin
        align_drive();
        @(posedge hclk);
        #0.7 core_reset_pulse(RESET_CYCLES);
      end
    join
    if (!queue_done[0] || !queue_error[0]) begin
      fail("result read in flight during a core reset did not end with ERROR");
    end

    // Writes from the first cycle after the reset: ERROR until the core is ready, then OKAY
    wait (rst_n === 1'b1);
    queue_count = 0;
    for (int index = 0; index < 16; index++) begin
      queue_add(1, REG_BATCH_ENTRY + 16'(4 * index), 32'h0A0 + index, 3'd2, -1);
    end
    bus_run();
    first_okay = 16;
    for (int index = 0; index < 16; index++) begin
      if (!queue_error[index] && first_okay == 16) begin
        first_okay = index;
      end
      if (queue_error[index] && first_okay < 16) begin
        fail("ERROR after the core was ready");
      end
    end
    if (first_okay == 16) begin
      wait_core_ready(100);
    end
    $display("core ready at write %0d after the reset", first_okay);
    for (int index = 0; index < 16; index++) begin
      expect_read(REG_BATCH_ENTRY + 16'(4 * index), index >= first_okay ? 32'h0A0 + index : 32'h0, ENTRY_MASK);
    end

    run_phase(3);
    run_phase(4);
    wait_search_end(20000);
    check_last_swap(SWAP_UNLOAD_ONLY);
    check_last_repeats();
    run_phase(5);

    // A register write cut by a core reset leaves the reset value
    for (int delay = 0; delay <= 9; delay++) begin
      queue_count = 0;
      queue_add(1, REG_REPEAT_LIMIT, 32'h40 + delay, 3'd2, -1);
      fork
        bus_run();
        begin
          align_drive();
          @(posedge hclk);
          repeat (delay) @(posedge hclk);
          #0.4 core_reset_pulse(RESET_CYCLES);
        end
      join
      wait (rst_n === 1'b1);
      wait_core_ready(100);
      expect_read(REG_REPEAT_LIMIT, 32'h0, 32'hFFFF_FFFF);
    end

    // Reset during a table write
    expect_write(16'h4000 + 16'(64 * 7 + 4 * 9), 32'h1111_2222);
    queue_count = 0;
    queue_add(1, 16'h4000 + 16'(64 * 7 + 4 * 9), 32'h3333_4444, 3'd2, -1);
    fork
      bus_run();
      begin
        align_drive();
        @(posedge hclk);
        #0.4 core_reset_pulse(RESET_CYCLES);
      end
    join
    if (!queue_done[0] || !queue_error[0]) begin
      fail("settings write in flight during a core reset did not end with ERROR");
    end
    wait (rst_n === 1'b1);
    wait_core_ready(100);
    bus_read(16'h4000 + 16'(64 * 7 + 4 * 9), data, error);
    if (error || (data != 32'h1111_2222 && data != 32'h3333_4444)) begin
      fail($sformatf("settings entry read 0x%08h after a reset during its write", data));
    end

    // Accesses while the core is held in reset
    expect_write(REG_REPEAT_LIMIT, 32'h66);
    #0.3 rst_n = 0;
    wait_clk(RESET_CYCLES);
    bus_read(REG_ID, data, error);
    if (!error) begin
      fail("ID read while the core was in reset did not end with ERROR");
    end
    bus_write(REG_REPEAT_LIMIT, 32'h55, error);
    if (!error) begin
      fail("write while the core was in reset did not end with ERROR");
    end
    #0.3 rst_n = 1;
    wait_core_ready(100);
    expect_read(REG_REPEAT_LIMIT, 32'h0, 32'hFFFF_FFFF);
    expect_read(REG_STATUS, 32'h0, 32'hFFFF_FF0F);
  endtask

  // One write cut by a fabric reset after its address phase and delay cycles
  task automatic cut_write(input logic [15:0] address, input logic [31:0] old_value, input logic [31:0] new_value,
                           input int delay, input logic [31:0] mask, output logic [31:0] now_value);
    logic [31:0] data;
    bit error;
    bit written;
    longint start;
    queue_count = 0;
    queue_add(1, address, new_value, 3'd2, -1);
    fork
      bus_run();
      begin
        align_drive();
        @(posedge hclk);
        repeat (delay) @(posedge hclk);
        #0.6 fabric_reset_pulse();
      end
    join
    written = queue_done[0] && !queue_error[0];
    start = bus_cycles;
    bus_read(address, data, error);
    if (error) begin
      fail($sformatf("first read of 0x%04h after a fabric reset %0d cycles into a write ended with ERROR after %0d cycles",
                     address, delay, bus_cycles - start));
    end else if ((data & mask) != (old_value & mask) && (data & mask) != (new_value & mask)) begin
      fail($sformatf("0x%04h read 0x%08h after a write cut at %0d, expected 0x%08h or 0x%08h",
                     address, data, delay, old_value, new_value));
    end
    if (!error && written && (data & mask) != (new_value & mask)) begin
      fail($sformatf("write of 0x%08h to 0x%04h completed with OKAY before a fabric reset %0d cycles later, then read 0x%08h",
                     new_value, address, delay, data));
    end
    now_value = data;
  endtask

  task automatic run_fabric_reset();
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    longint start;
    int span;
    u_env.load("fabric_reset");
    load_ops("fabric_reset");
    power_on_reset();
    run_phase(0);

    // Length of one transfer, in fabric cycles
    start = bus_cycles;
    bus_read(REG_CTRL, value, error);
    span = int'(bus_cycles - start) + 1;
    $display("a register read takes %0d fabric cycles", span);

    // A fabric reset with the bus idle, then a read in the first cycle after it
    wait_clk(20);
    #0.9 fabric_reset_pulse();
    bus_read(REG_CTRL, data, error);
    if (error || data != value) begin
      fail($sformatf("CTRL read in the first cycle after an idle fabric reset gave 0x%08h%s",
                     data, error ? " with ERROR" : ""));
    end

    // While the search runs
    for (int delay = 0; delay <= span + 1; delay++) begin
      logic [15:0] entry;
      cut_write(REG_CTRL, value, value ^ 32'h100, delay, 32'hFFFF_FFFF, value);
      entry = 16'h4000 + 16'(64 * delay + 4 * 15);
      cut_write(entry, 32'h0F0F_0000 + delay, 32'hA500_0000 + delay, delay, 32'hFFFF_FFFF, data);
    end

    // A read cut the same way, then one in the first cycle after the reset
    queue_count = 0;
    queue_add(0, REG_ID, 32'h0, 3'd2, -1);
    fork
      bus_run();
      begin
        align_drive();
        @(posedge hclk);
        @(posedge hclk);
        #0.9 fabric_reset_pulse();
      end
    join
    expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF);

    wait_search_end(20000);
    check_last_repeats();
    expect_write(REG_CTRL, 32'h0);
    run_phase(1);

    bus_read(REG_REPEAT_LIMIT, value, error);
    for (int delay = 0; delay <= span + 1; delay++) begin
      cut_write(REG_REPEAT_LIMIT, value, 32'h100 + delay, delay, 32'hFFFF_FFFF, value);
    end
  endtask

  task automatic run_resets_both();
    int rises;
    u_env.load("resets_both");
    load_ops("resets_both");
    power_on_reset();
    rises = u_env.rises_seen;
    run_phase(0);
    wait_rises(rises + 1, 20000);
    while (u_env.measured < 1 && u_env.in_batch) begin
      @(posedge clk);
    end

    // Both resets together at their minimum length, during a transfer
    queue_count = 0;
    queue_add(0, REG_STATUS, 32'h0, 3'd2, -1);
    fork
      bus_run();
      begin
        align_drive();
        @(posedge hclk);
        @(posedge hclk);
        #0.3;
        fork
          fabric_reset_pulse();
          core_reset_pulse(RESET_CYCLES);
        join
      end
    join
    wait (rst_n === 1'b1);
    wait_core_ready(100);
    run_phase(1);
    run_phase(2);
    wait_search_end(20000);
    check_last_swap(SWAP_UNLOAD_ONLY);
    check_last_repeats();
    run_phase(3);
  endtask

  // Main

  initial begin
    errors = 0;
    next_search = 0;
    result_reads = 0;
    result_mismatches = 0;
    swap_max = 0;
    bisect_max = 0;
    queue_count = 0;
    bus_aborted = 0;
    bus_cycles = 0;
    op_count = 0;
    phase_check = 0;
    phase_gap = 0;
    phase_highs = 0;
    other_ready = 1'b1;
    ahb_settled_valid = 0;
    hclk_rise = 0.0;
    rst_n = 0;
    ahb_hresetn = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    ahb_hwdata = 32'h0;
    drive_idle();
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    #0.01;
    u_env.running = 1;

    // Runs, and the review findings that each one would fail without its fix:
    //   workload      sustained search, all five figures; findings 1 and 2
    //   idle          register traffic with no search, for idle power
    //   shift         scan_phase one cycle in five through shift and capture; finding 7
    //   bisect        bounds 0 and 2047, equal bounds, lower above upper; finding 9
    //   linear        past the upper bound, step 0, step past 2047; finding 9
    //   counts        0, 1, 1023, 1024 and 2000 compares, compares around the marker on every pin; finding 8
    //   batches       every result row, swap-time reads and writes, markers over every swap offset;
    //                 findings 1, 2, 4, 10 and 12
    //   pins          every pin and tile with its own settings of each kind, every result read back
    //   regs          register rules, ERROR cases, writes while BUSY
    //   core_reset    rst_n in mid-search and mid-transfer, then strobe codes and the next search;
    //                 findings 6 and 11
    //   fabric_reset  ahb_hresetn in each cycle of a transfer, an access right after; finding 5
    //   resets_both   both resets together from a random start; findings 5 and 6
    case (test)
      "workload": run_workload();
      "idle": run_idle();
      "shift": run_shift();
      "bisect": run_search_case("bisect");
      "linear": run_search_case("linear");
      "counts": run_search_case("counts");
      "batches": run_batches();
      "pins": run_search_case("pins");
      "regs": run_regs();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "resets_both": run_resets_both();
      default: fail({"unknown test ", test});
    endcase

    wait_clk(20);
    finish_run();
  end

  task automatic finish_run();
    int total;
    total = errors + u_env.errors;
    if (u_env.errors > 0) begin
      $display("%0d errors in the pin checks", u_env.errors);
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #3_000_000;
    fail("watchdog: run did not finish");
    finish_run();
  end

endmodule
