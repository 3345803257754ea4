// Pattern sequencer and pin electronics of the top-level testbench
`timescale 1ns/1ps

module ese_pin_env
  import ese_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [PINS*CODE_BITS-1:0] strobe_code,
  input  logic [3:0]                pat_batch,
  input  logic                      pat_batch_valid,
  input  logic                      scan_mode,
  output logic [PINS*TAG_BITS-1:0]  pat_tag,
  output logic [PINS*3-1:0]         cmp_result,
  output logic                      pat_repeat_end
);

  localparam int GAP = 4;
  localparam int COMPARE_DELAY = 2;
  localparam int TAG_TO_STROBE = 3;
  localparam int OFFSETS = 64;
  localparam int PATTERN_COUNT = 7;
  localparam int CODE_SLOTS = 12;
  localparam int SCRIPT_MIN_PERIOD = 20;
  localparam int SCRIPT_ROWS = 8;
  localparam int SEARCH_WORDS = 17;
  localparam int HISTORY = 8;
  localparam int LOG_LIMIT = 20;
  localparam int RESET_QUIET = 10;

  // Cycles with pat_batch_valid low between two batches
  localparam int SWAP_GAP = 16 * SLOTS + 6;

  // Vector set
  logic [PINS*TAG_BITS-1:0] pattern_mem [PATTERN_COUNT*OFFSETS];
  logic [11:0] threshold_mem [PINS*EDGES];
  logic [4*OFFSETS-1:0] jitter_mem [PINS];
  logic [63:0] script_mem [SCRIPT_ROWS*PINS];
  logic [12*CODE_SLOTS-1:0] code_mem [16384];
  logic [63:0] search_mem [16*SEARCH_WORDS];
  logic [PINS-1:0] pin_mem [1];
  logic [PINS-1:0] known_pins;
  int pin_ordinal [PINS];
  int known_count;
  int script_period [SCRIPT_ROWS];

  // Control from the run
  bit running;
  bit parked;
  bit armed;
  bit fresh;
  bit reset_seen;
  int search;

  // Search in force
  int period;
  int body;
  int batch_count;
  int repeat_limit;
  bit partial;
  bit sweep;
  bit scripted;
  int script_repeats;
  int script_base;
  int codes_base;
  logic [11:0] batch_entry [16];
  int batch_pattern [16];
  int batch_expected [16];
  bit batch_full_range [16];
  int batch_shift [16];

  // Sequencer state
  longint cycle;
  longint next_marker;
  longint last_marker;
  longint rise_cycle;
  longint fall_cycle;
  int fall_search;
  longint code_step_at;
  longint last_measured_marker;
  longint skip_cycle;
  int map_pattern;
  int map_batch;
  int batch;
  int measured;
  int markers;
  int markers_total;
  int code_index;
  int sweeps;
  int repeat_script;
  int previous_script;
  int reset_cycles;
  int next_batch;
  bit valid_previous;
  bit in_batch;
  bit skip_pending;

  // Tag history, for the strobe checks and the comparators
  logic [PINS*TAG_BITS-1:0] tag_history [HISTORY];
  bit body_history [HISTORY];
  int offset_history [HISTORY];
  int map_history [HISTORY];
  logic [CODE_BITS-1:0] expected_history [HISTORY][PINS];
  logic [CODE_BITS-1:0] current_code [PINS][SLOTS];
  logic [CODE_BITS-1:0] old_code [PINS][SLOTS];
  logic [CODE_BITS-1:0] new_code [PINS][SLOTS];
  bit latency_open;
  longint latency_marker;
  int last_old;
  logic [PINS*3-1:0] compare_pipe [4];

  // Records for the run
  int errors;
  int batches_seen;
  int rises_seen;
  int falls_seen;
  int swaps_timed;
  int record_measured [64];
  int record_markers [64];
  int record_search [64];
  int record_batch [64];
  longint mismatch [1:6];
  longint compared [1:6];
  int repeat_end_latency;
  longint offered;
  longint offered_slots;
  longint repeat_offered;
  longint recent_markers [4];
  bit rise_offset_seen [-60:10];

  initial begin
    running = 0;
    parked = 0;
    armed = 0;
    fresh = 0;
    reset_seen = 0;
    search = -1;
    cycle = 0;
    next_marker = 0;
    last_marker = -GAP;
    rise_cycle = 0;
    fall_cycle = 0;
    fall_search = -1;
    code_step_at = -1;
    last_measured_marker = 0;
    skip_cycle = -1;
    map_pattern = 0;
    map_batch = 0;
    batch = 0;
    measured = 0;
    markers = 0;
    markers_total = 0;
    code_index = 0;
    sweeps = 0;
    repeat_script = -1;
    previous_script = -1;
    reset_cycles = 0;
    next_batch = 0;
    valid_previous = 0;
    in_batch = 0;
    skip_pending = 0;
    errors = 0;
    batches_seen = 0;
    rises_seen = 0;
    falls_seen = 0;
    swaps_timed = 0;
    repeat_end_latency = 0;
    offered = 0;
    offered_slots = 0;
    repeat_offered = 0;
    for (int index = 0; index < 4; index++) begin
      recent_markers[index] = -1000;
    end
    for (int offset = -60; offset <= 10; offset++) begin
      rise_offset_seen[offset] = 0;
    end
    period = 16;
    body = 8;
    batch_count = 0;
    repeat_limit = 0;
    partial = 0;
    known_pins = '1;
    known_count = PINS;
    for (int pin = 0; pin < PINS; pin++) begin
      pin_ordinal[pin] = pin;
    end
    sweep = 0;
    scripted = 0;
    script_repeats = 0;
    script_base = 0;
    codes_base = 0;
    latency_open = 0;
    latency_marker = 0;
    last_old = -1;
    pat_tag = '0;
    cmp_result = '0;
    pat_repeat_end = 0;
    for (int delay = 1; delay <= 6; delay++) begin
      mismatch[delay] = 0;
      compared[delay] = 0;
    end
    for (int slot = 0; slot < HISTORY; slot++) begin
      tag_history[slot] = '0;
      body_history[slot] = 0;
      offset_history[slot] = 0;
      map_history[slot] = 0;
      for (int pin = 0; pin < PINS; pin++) begin
        expected_history[slot][pin] = '0;
      end
    end
    for (int pin = 0; pin < PINS; pin++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        current_code[pin][slot] = '0;
        old_code[pin][slot] = '0;
        new_code[pin][slot] = '0;
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      compare_pipe[slot] = '0;
    end
    for (int index = 0; index < 16; index++) begin
      batch_entry[index] = '0;
      batch_pattern[index] = 0;
      batch_expected[index] = 0;
      batch_full_range[index] = 0;
      batch_shift[index] = 0;
    end
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= LOG_LIMIT) begin
      $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, text);
    end
  endfunction

  task automatic load(input string name);
    $readmemh("tests/cases/patterns.hex", pattern_mem);
    $readmemh({"tests/cases/", name, "/device.hex"}, threshold_mem);
    $readmemh({"tests/cases/", name, "/jitter.hex"}, jitter_mem);
    for (int row = 0; row < SCRIPT_ROWS * PINS; row++) begin
      script_mem[row] = '0;
    end
    $readmemh({"tests/cases/", name, "/script.hex"}, script_mem);
    $readmemh({"tests/cases/", name, "/codes.hex"}, code_mem);
    $readmemh({"tests/cases/", name, "/searches.hex"}, search_mem);
    $readmemh({"tests/cases/", name, "/pins.hex"}, pin_mem);
    known_pins = pin_mem[0];
    known_count = 0;
    for (int pin = 0; pin < PINS; pin++) begin
      pin_ordinal[pin] = known_count;
      if (known_pins[pin]) begin
        known_count++;
      end
    end
    for (int repeat_index = 0; repeat_index < SCRIPT_ROWS; repeat_index++) begin
      int longest;
      longest = 0;
      for (int pin = 0; pin < PINS; pin++) begin
        int total;
        total = int'(script_mem[repeat_index * PINS + pin][11:0]) + int'(script_mem[repeat_index * PINS + pin][35:24]);
        if (total > longest) begin
          longest = total;
        end
      end
      script_period[repeat_index] = (longest + 4 > SCRIPT_MIN_PERIOD) ? longest + 4 : SCRIPT_MIN_PERIOD;
    end
  endtask

  // Takes the parameters of a search, just before its START
  task automatic arm(input int number);
    logic [63:0] header;
    header = search_mem[number * SEARCH_WORDS];
    search = number;
    period = int'(header[7:0]);
    body = int'(header[15:8]);
    repeat_limit = int'(header[31:16]);
    batch_count = int'(header[36:32]);
    partial = header[60];
    sweep = header[38];
    scripted = header[39];
    script_repeats = int'(header[43:40]);
    script_base = int'(header[59:56]);
    codes_base = int'(header[55:48]);
    for (int index = 0; index < 16; index++) begin
      logic [63:0] word;
      word = search_mem[number * SEARCH_WORDS + 1 + index];
      batch_entry[index] = word[11:0];
      batch_pattern[index] = int'(word[15:12]);
      batch_expected[index] = int'(word[23:16]);
      batch_full_range[index] = word[24];
      batch_shift[index] = int'($signed(word[40:25]));
    end
    next_batch = 0;
    armed = 1;
    fresh = 0;
  endtask

  function automatic int edge_of(input int index, input int slot);
    return int'(batch_entry[index][4*slot +: 4]);
  endfunction

  function automatic logic [CODE_BITS-1:0] code_of(input int index, input int pin, input int slot, input int step);
    logic [12*CODE_SLOTS-1:0] trace;
    int position;
    position = (step < CODE_SLOTS) ? step : CODE_SLOTS - 1;
    if (!known_pins[pin]) begin
      return '0;
    end
    trace = code_mem[((codes_base + index) * known_count + pin_ordinal[pin]) * SLOTS + slot];
    return trace[12*position +: CODE_BITS];
  endfunction

  function automatic void refresh_codes();
    for (int pin = 0; pin < PINS; pin++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        current_code[pin][slot] = code_of(batch, pin, slot, code_index);
      end
    end
  endfunction

  function automatic logic [CODE_BITS-1:0] expected_for(input logic [1:0] tag, input int pin);
    if (tag == 2'd0 || int'(tag) > SLOTS) begin
      return '0;
    end
    return current_code[pin][int'(tag) - 1];
  endfunction

  function automatic logic [CODE_BITS-1:0] strobe_of(input int pin);
    return strobe_code[CODE_BITS*pin +: CODE_BITS];
  endfunction

  // Reads the outputs of this cycle and drives the inputs of this cycle
  always @(negedge clk) begin
    if (running) begin
      step();
    end
  end

  task automatic step();
    bit valid;
    bit marker;
    bit measured_end;
    bit in_body;
    int offset;
    int row;
    int slot_now;
    logic [PINS*TAG_BITS-1:0] tags;
    logic [PINS*3-1:0] compares;

    valid = pat_batch_valid;
    slot_now = int'(cycle % HISTORY);

    // In test modes the strobe registers carry scan data, so their checks wait for
    // the next core reset in func
    if (scan_mode) begin
      reset_seen = 0;
      reset_cycles = 0;
    end

    // Core reset: pin inputs ignored, outputs quiet after RESET_QUIET cycles
    if (!rst_n && !scan_mode) begin
      reset_cycles++;
      in_batch = 0;
      valid_previous = 0;
      skip_pending = 0;
      armed = 0;
      fresh = 1;
      code_step_at = -1;
      latency_open = 0;
      fall_search = -1;
      if (reset_cycles > RESET_QUIET) begin
        reset_seen = 1;
        if (strobe_code != '0) begin
          fail("strobe code not 0 in core reset");
        end
        if (pat_batch_valid !== 1'b0 || pat_batch !== 4'd0) begin
          fail("pat_batch or pat_batch_valid not 0 in core reset");
        end
      end
    end else begin
      reset_cycles = 0;
    end

    if (code_step_at == cycle) begin
      code_index++;
      refresh_codes();
      code_step_at = -1;
    end

    if (rst_n && reset_seen && !armed && valid) begin
      fail("pat_batch_valid high with no search started since reset");
    end
    if (rst_n && armed && valid && !valid_previous) begin
      in_batch = 1;
      batch = int'(pat_batch);
      rise_cycle = cycle;
      skip_pending = 1;
      measured = 0;
      markers = 0;
      code_index = 0;
      rises_seen++;
      refresh_codes();
      for (int index = 0; index < 4; index++) begin
        if (cycle - recent_markers[index] <= 60) begin
          rise_offset_seen[int'(recent_markers[index] - cycle)] = 1;
        end
      end
      if (batch != next_batch) begin
        fail($sformatf("pat_batch %0d loaded where batch %0d of %0d was due", batch, next_batch, batch_count));
      end
      if (batch > 0 && fall_search == search) begin
        swaps_timed++;
        if (cycle - fall_cycle != SWAP_GAP) begin
          fail($sformatf("pat_batch_valid low for %0d cycles before batch %0d, expected %0d",
                         cycle - fall_cycle, batch, SWAP_GAP));
        end
      end
      next_batch = batch + 1;
    end
    if (rst_n && in_batch && valid && int'(pat_batch) != batch) begin
      fail("pat_batch changed while pat_batch_valid was high");
    end
    if (rst_n && in_batch && !valid && valid_previous) begin
      in_batch = 0;
      fall_cycle = cycle;
      fall_search = search;
      falls_seen++;
      close_latency();
      if (batches_seen < 64) begin
        record_measured[batches_seen] = measured;
        record_markers[batches_seen] = markers;
        record_search[batches_seen] = search;
        record_batch[batches_seen] = batch;
      end
      batches_seen++;
      // Unwritten pins of a partial case may hold random settings that run to the repeat limit
      if (measured < batch_expected[batch]
          || (measured > batch_expected[batch] && !(partial && measured <= repeat_limit))) begin
        fail($sformatf("batch %0d of search %0d ended after %0d measured repeat ends, expected %0d",
                       batch, search, measured, batch_expected[batch]));
      end
      // Markers of the next swap start one cycle later than in the previous swap
      if (sweep && batch < batch_count - 1) begin
        if (last_measured_marker + 16 + sweeps % 16 > next_marker) begin
          next_marker = last_measured_marker + 16 + sweeps % 16;
        end
        sweeps++;
      end
    end
    valid_previous = rst_n && valid;

    // Repeat end
    marker = !parked && cycle == next_marker;
    measured_end = 0;
    if (marker) begin
      recent_markers[markers_total % 4] = cycle;
      markers_total++;
      if (in_batch && cycle - rise_cycle <= 10) begin
        rise_offset_seen[int'(cycle - rise_cycle)] = 1;
      end
      if (in_batch && valid) begin
        markers++;
        if (skip_pending) begin
          skip_pending = 0;
          skip_cycle = cycle;
        end else begin
          measured++;
          measured_end = 1;
          last_measured_marker = cycle;
          code_step_at = cycle + GAP;
        end
      end
      close_latency();
      if (measured_end) begin
        for (int pin = 0; pin < PINS; pin++) begin
          for (int slot = 0; slot < SLOTS; slot++) begin
            old_code[pin][slot] = current_code[pin][slot];
            new_code[pin][slot] = code_of(batch, pin, slot, measured);
          end
        end
        latency_open = 1;
        latency_marker = cycle;
        offered += repeat_offered;
        offered_slots += longint'(PINS) * body;
      end
      repeat_offered = 0;
      last_marker = cycle;
      if (scripted) begin
        int following;
        following = -1;
        if (in_batch && valid && !skip_pending && measured < batch_expected[batch]) begin
          following = measured;
        end
        previous_script = repeat_script;
        repeat_script = following;
        if (following >= 0 && following < script_repeats) begin
          next_marker = cycle + script_period[script_base + following];
        end else begin
          next_marker = cycle + SCRIPT_MIN_PERIOD;
        end
      end else begin
        next_marker = cycle + period;
      end
    end

    // Tag map of the repeat that starts now
    if (cycle == last_marker + GAP && armed && valid) begin
      map_batch = int'(pat_batch);
      map_pattern = batch_pattern[map_batch];
    end

    offset = int'(cycle - last_marker - GAP);
    in_body = armed && !scripted && offset >= 0 && offset < body;
    row = map_pattern * OFFSETS + ((offset % body) + body) % body;
    tags = parked ? '0 : pattern_mem[row];
    if (in_body) begin
      for (int pin = 0; pin < PINS; pin++) begin
        if (tags[2*pin +: 2] != 2'd0) begin
          repeat_offered++;
        end
      end
    end

    tag_history[slot_now] = tags;
    body_history[slot_now] = in_body;
    offset_history[slot_now] = ((offset % body) + body) % body;
    map_history[slot_now] = map_batch;
    for (int pin = 0; pin < PINS; pin++) begin
      expected_history[slot_now][pin] = expected_for(tags[2*pin +: 2], pin);
    end

    check_strobe(valid);

    if (scripted && armed) begin
      compares = scripted_compares();
    end else begin
      compares = compare_pipe[cycle % 4];
      compare_pipe[cycle % 4] = '0;
      compare_pipe[(cycle + COMPARE_DELAY) % 4] = answer();
    end

    pat_tag = tags;
    cmp_result = compares;
    pat_repeat_end = marker;
    cycle++;
  endtask

  // New codes reach strobe_code one cycle after the last old code seen
  function automatic void close_latency();
    if (latency_open && last_old >= 0 && last_old + 1 > repeat_end_latency) begin
      repeat_end_latency = last_old + 1;
    end
    latency_open = 0;
    last_old = -1;
  endfunction

  function automatic void check_strobe(input bit valid);
    int back;
    logic [PINS*TAG_BITS-1:0] tags;
    if (!rst_n || !reset_seen) begin
      return;
    end
    if (fresh) begin
      if (strobe_code != '0) begin
        fail("strobe code not 0 with no batch loaded since reset");
      end
      return;
    end
    if (!in_batch || !valid) begin
      return;
    end

    for (int delay = 1; delay <= 6; delay++) begin
      if (rise_cycle <= cycle - delay) begin
        back = int'((cycle - delay) % HISTORY);
        for (int pin = 0; pin < PINS; pin++) begin
          if (!known_pins[pin]) begin
            continue;
          end
          compared[delay]++;
          if (strobe_of(pin) != expected_history[back][pin]) begin
            mismatch[delay]++;
          end
        end
      end
    end

    if (rise_cycle > cycle - TAG_TO_STROBE) begin
      return;
    end
    back = int'((cycle - TAG_TO_STROBE) % HISTORY);
    tags = tag_history[back];
    for (int pin = 0; pin < PINS; pin++) begin
      logic [1:0] tag;
      if (!known_pins[pin]) begin
        continue;
      end
      tag = tags[2*pin +: 2];
      if (strobe_of(pin) != expected_history[back][pin]) begin
        fail($sformatf("pin %0d tag %0d: strobe code %0d, expected %0d (batch %0d, measured repeat ends %0d)",
                       pin, tag, strobe_of(pin), expected_history[back][pin], batch, measured));
      end
      if (latency_open && tag != 2'd0 && int'(tag) <= SLOTS) begin
        int slot;
        slot = int'(tag) - 1;
        if (old_code[pin][slot] != new_code[pin][slot] && strobe_of(pin) == old_code[pin][slot]
            && int'(cycle - latency_marker) > last_old) begin
          last_old = int'(cycle - latency_marker);
        end
      end
    end
  endfunction

  // Comparators answer COMPARE_DELAY cycles after the strobe code of a body tag
  function automatic logic [PINS*3-1:0] answer();
    logic [PINS*3-1:0] result;
    int back;
    int entry_batch;
    int jitter_offset;
    result = '0;
    back = int'((cycle - TAG_TO_STROBE) % HISTORY);
    if (cycle < TAG_TO_STROBE || !body_history[back]) begin
      return result;
    end
    entry_batch = map_history[back];
    jitter_offset = offset_history[back];
    for (int pin = 0; pin < PINS; pin++) begin
      logic [1:0] tag;
      tag = tag_history[back][2*pin +: 2];
      if (tag == 2'd0) begin
        continue;
      end
      if (int'(tag) > SLOTS) begin
        result[3*pin +: 3] = {1'b1, tag};
      end else begin
        int threshold;
        int jitter;
        threshold = int'(threshold_mem[pin * EDGES + edge_of(entry_batch, int'(tag) - 1)]) + batch_shift[entry_batch];
        jitter = int'($signed(jitter_mem[pin][4*jitter_offset +: 4]));
        result[3*pin +: 3] = {int'(strobe_of(pin)) >= threshold + jitter, tag};
      end
    end
    return result;
  endfunction

  function automatic bit spread_pass(input int index, input int count, input int passes);
    if (count == 0) begin
      return 0;
    end
    return ((index + 1) * passes / count) - (index * passes / count) == 1;
  endfunction

  // Scripted compare stream of the count tests, independent of the strobe codes
  function automatic logic [PINS*3-1:0] scripted_compares();
    logic [PINS*3-1:0] result;
    result = '0;
    for (int pin = 0; pin < PINS; pin++) begin
      logic [63:0] row;
      logic [2:0] value;
      logic [1:0] tag;
      int first;
      int total;
      value = 3'b000;
      tag = script_mem[script_base * PINS + pin][55:54] + 2'd1;
      if ((cycle == last_marker || cycle == last_marker + 1) && previous_script >= 0) begin
        logic [1:0] mark;
        row = script_mem[(script_base + previous_script) * PINS + pin];
        mark = (cycle == last_marker) ? row[49:48] : row[51:50];
        if (mark != 2'd0) begin
          value = {mark == 2'd2, tag};
        end
      end else begin
        if (repeat_script >= 0) begin
          row = script_mem[(script_base + repeat_script) * PINS + pin];
          first = int'(row[11:0]);
          total = first + int'(row[35:24]);
        end else begin
          total = 0;
        end
        if (repeat_script >= 0 && cycle >= next_marker - total) begin
          int index;
          bit passed;
          index = int'(cycle - (next_marker - total));
          if (index < first) begin
            passed = spread_pass(index, first, int'(row[23:12]));
          end else begin
            passed = spread_pass(index - first, int'(row[35:24]), int'(row[47:36]));
          end
          value = {passed, tag};
        end else begin
          case (script_mem[script_base * PINS + pin][53:52])
            2'd1: value = 3'b111;
            2'd2: value = 3'b100;
            2'd3: value = {1'b1, 2'd3 - tag};
            default: value = 3'b000;
          endcase
        end
      end
      result[3*pin +: 3] = value;
    end
    return result;
  endfunction

endmodule
