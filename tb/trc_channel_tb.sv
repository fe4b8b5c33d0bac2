// Channel partition testbench

module trc_channel_tb;

  import trc_pkg::*;

  // bench timing, in ns from a rising edge
  localparam real APPLY_DELAY = 0.2;
  localparam real SAMPLE_LEAD = 0.05;

  // A step sampled at edge t launches its map_read at edge t + 1, which the top samples at t + 2.
  localparam int READ_AFTER_STEP = 2;
  localparam int HOLD_WORDS = 4;
  localparam int RESET_CYCLES = 16;
  localparam int ERROR_LIMIT = 20;
  localparam int STREAM_LIMIT = WINDOW_WORDS * WORD_BITS;

  // lane stalls of the evaluation port: none, at most 12 accesses to a bank in 36 cycles, or one lane's bank held
  localparam int STALL_OFF = 0;
  localparam int STALL_BOUND = 1;
  localparam int STALL_HOLD = 2;
  localparam int BOUND_ACCESSES = 12;
  localparam int BOUND_CYCLES = 36;

  // model states, the values of ctl_state
  localparam int MODEL_IDLE = 0;
  localparam int MODEL_CAPTURE = 1;
  localparam int MODEL_DONE = 2;

  // map_read expectations
  localparam int READ_MUST = 1;
  localparam int READ_MAY = 2;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("[%0.3f ns] MISMATCH %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d mismatches, run ended early", errors);
      $error("run ended after %0d mismatches", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // clocks
  real period_ns = 0.941;
  real high_ns = 0.470;
  real low_ns = 0.471;
  logic clk_core = 1'b0;
  logic sample_core = 1'b0;
  logic sample_h = 1'b0;
  logic sample_q = 1'b0;
  longint edges = 0;
  longint last_h_edge = -1;
  logic open_h = 1'b1;
  logic open_q = 1'b1;
  logic divider_reset_n = 1'b0;
  logic [1:0] divider_count = 2'd0;

  // partition pins
  logic rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic h_rst_n = 1'b0;
  logic [2:0] scan_out;
  logic [RESULT_BITS-1:0] res_data = '0;
  logic res_valid = 1'b0;
  logic [MAP_ADDRESS_BITS-1:0] map_addr;
  logic map_read;
  logic [RESULT_BITS-1:0] map_data = '0;
  logic [WORD_BITS-1:0] cap_data0;
  logic cap_valid0;
  logic cap_credit0 = 1'b0;
  logic [WORD_BITS-1:0] cap_data1;
  logic cap_valid1;
  logic cap_credit1 = 1'b0;
  logic ctl_valid = 1'b0;
  logic [1:0] ctl_addr = '0;
  logic [WINDOW_LENGTH_BITS-1:0] ctl_wdata = '0;
  logic [1:0] ctl_state;
  logic ctl_overflow;
  logic ctl_mask_overflow;
  logic desc_valid;
  logic [STEP_COUNT_BITS-1:0] desc_step_count;
  logic [WORD_COUNT_BITS-1:0] desc_word_count;

  trc_channel dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .h_rst_n(h_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(3'b000),
    .scan_out(scan_out),
    .res_data(res_data),
    .res_valid(res_valid),
    .map_addr(map_addr),
    .map_read(map_read),
    .map_data(map_data),
    .cap_data0(cap_data0),
    .cap_valid0(cap_valid0),
    .cap_credit0(cap_credit0),
    .cap_data1(cap_data1),
    .cap_valid1(cap_valid1),
    .cap_credit1(cap_credit1),
    .ctl_valid(ctl_valid),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_state(ctl_state),
    .ctl_overflow(ctl_overflow),
    .ctl_mask_overflow(ctl_mask_overflow),
    .desc_valid(desc_valid),
    .desc_step_count(desc_step_count),
    .desc_word_count(desc_word_count)
  );

  // Run clk_core and a copy of the partition's divider, which counts from the edge after rst_n is sampled high.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low_ns = real'($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0 - high_ns;
    forever begin
      #(low_ns - SAMPLE_LEAD);
      sample_h = open_h;
      sample_q = open_q;
      sample_core = 1'b1;
      #(SAMPLE_LEAD);
      sample_core = 1'b0;
      sample_h = 1'b0;
      sample_q = 1'b0;
      clk_core = 1'b1;
      edges++;
      if (open_h) begin
        last_h_edge = edges;
      end
      divider_count = divider_reset_n ? divider_count + 2'd1 : 2'd0;
      divider_reset_n = rst_n;
      open_h = !divider_reset_n || !divider_count[0];
      open_q = !divider_reset_n || divider_count == 2'd0;
      #(high_ns);
      clk_core = 1'b0;
    end
  end

  // ==== Top-side models ====

  logic [RESULT_BITS-1:0] map_table [MAP_ENTRIES];

  // probe-map SRAM and its output register
  logic map_pending = 1'b0;
  logic [MAP_ADDRESS_BITS-1:0] map_pending_addr = '0;
  logic map_stage = 1'b0;
  logic [MAP_ADDRESS_BITS-1:0] map_stage_addr = '0;

  // holding buffers of the two banks
  int hold_words [2] = '{0, 0};
  logic [1:0] credit_next = '0;
  logic [1:0] credit_stage = '0;
  int stall_mode = STALL_OFF;
  int stall_phase [2] = '{0, 0};
  int held_lane = 0;

  // Drive the top-side outputs a little after each edge.
  always @(posedge clk_core) begin
    #(APPLY_DELAY);
    if (map_stage) begin
      map_data = map_table[map_stage_addr];
    end else begin
      map_data = {$urandom(), $urandom(), $urandom(), $urandom()};
    end
    map_stage = map_pending;
    map_stage_addr = map_pending_addr;
    cap_credit0 = credit_stage[0];
    cap_credit1 = credit_stage[1];
    credit_stage = credit_next;
  end

  function automatic logic bank_stalled(int lane, longint at_edge);
    if (stall_mode == STALL_BOUND) begin
      return ((at_edge + longint'(stall_phase[lane])) % BOUND_CYCLES) < BOUND_ACCESSES;
    end
    if (stall_mode == STALL_HOLD) begin
      return lane == held_lane;
    end
    return 1'b0;
  endfunction

  // ==== Reference model ====

  int model_state = MODEL_IDLE;
  longint state_change_edge = 0;
  int q_since_change = 0;
  logic checking = 1'b0;
  longint quiet_until = 0;

  // control registers as the partition keeps them
  int length_register = MAP_ENTRIES;
  int window_register = WINDOW_WORDS;

  // running capture
  longint open_edge = 0;
  longint stop_edge = 0;
  logic stopped = 1'b0;
  logic refused = 1'b0;
  logic may_closed = 1'b0;
  int map_length = MAP_ENTRIES;
  int window_words = WINDOW_WORDS;
  int entry = 0;
  int entered = 0;
  int captured = 0;
  int stream_bits = 0;
  logic mask_flag = 1'b0;
  logic [PROBE_BITS-1:0] previous = '0;
  logic stream [STREAM_LIMIT];
  logic [WORD_BITS-1:0] seen_words [2][$];

  // finished capture
  int done_steps = 0;
  int done_words = 0;
  int captures_done = 0;

  // map_read expectations, by the edge that samples them
  int read_kind [longint];
  int read_addr [longint];

  // last control state seen at a clk_h edge
  int seen_state = MODEL_IDLE;

  // The flags outside a capture: set by the capture that ended, cleared by a start, by h_rst_n and by
  // core_rst_n (the top keeps the host's sticky copies). They are judged in IDLE and DONE while known, from
  // the settle edge on.
  logic flags_known = 1'b0;
  logic expected_overflow = 1'b0;
  logic expected_mask_overflow = 1'b0;
  longint flags_settle_edge = 0;
  logic flags_reported = 1'b0;

  function automatic void expect_flags(logic known, logic overflow, logic mask_overflow, longint settle_edge);
    flags_known = known;
    expected_overflow = overflow;
    expected_mask_overflow = mask_overflow;
    flags_settle_edge = settle_edge;
    flags_reported = 1'b0;
  endfunction

  // Form the probed vector of a result, and tell whether its mask selects more than P bits.
  function automatic logic [PROBE_BITS-1:0] compact(logic [RESULT_BITS-1:0] data, logic [RESULT_BITS-1:0] mask,
                                                    output logic over);
    logic [PROBE_BITS-1:0] vector;
    int selected;
    vector = '0;
    selected = 0;
    for (int i = 0; i < RESULT_BITS; i++) begin
      if (mask[i]) begin
        if (selected < PROBE_BITS) begin
          vector[selected] = data[i];
        end
        selected++;
      end
    end
    over = selected > PROBE_BITS;
    return vector;
  endfunction

  // Code a vector against the previous one into a record, map first.
  function automatic int code_record(logic [PROBE_BITS-1:0] vector, logic [PROBE_BITS-1:0] last_vector,
                                     output logic [RECORD_BITS-1:0] record);
    logic [PROBE_BITS-1:0] change;
    int length;
    change = vector ^ last_vector;
    record = '0;
    length = MAP_BITS;
    for (int b = 0; b < MAP_BITS; b++) begin
      if (change[8*b +: 8] != 8'h00) begin
        record[b] = 1'b1;
        record[length +: 8] = change[8*b +: 8];
        length += 8;
      end
    end
    return length;
  endfunction

  function automatic logic [WORD_BITS-1:0] expected_word(int index);
    logic [WORD_BITS-1:0] word;
    for (int j = 0; j < WORD_BITS; j++) begin
      word[j] = (64 * index + j < stream_bits) ? stream[64 * index + j] : 1'b0;
    end
    return word;
  endfunction

  function automatic void change_state(int state, longint at_edge);
    model_state = state;
    state_change_edge = at_edge;
    q_since_change = 0;
  endfunction

  // Open a capture on the edge after the one that samples the start.
  function automatic void open_capture(longint at_edge);
    open_edge = at_edge + 1;
    stopped = 1'b0;
    refused = 1'b0;
    may_closed = 1'b0;
    map_length = length_register;
    window_words = window_register;
    entry = 0;
    entered = 0;
    captured = 0;
    stream_bits = 0;
    mask_flag = 1'b0;
    previous = '0;
    seen_words[0].delete();
    seen_words[1].delete();
    expect_flags(1'b0, 1'b0, 1'b0, at_edge);
    change_state(MODEL_CAPTURE, at_edge);
  endfunction

  // Take a step sampled at an edge: it enters a running capture, and is captured while it fits.
  function automatic void take_step(longint at_edge, logic [RESULT_BITS-1:0] data);
    logic [PROBE_BITS-1:0] vector;
    logic [RECORD_BITS-1:0] record;
    logic over;
    int length;
    if (model_state != MODEL_CAPTURE || at_edge < open_edge || (stopped && at_edge > stop_edge)) begin
      return;
    end
    if (refused && may_closed) begin
      return;
    end
    read_kind[at_edge + READ_AFTER_STEP] = refused ? READ_MAY : READ_MUST;
    read_addr[at_edge + READ_AFTER_STEP] = entry;
    vector = compact(data, map_table[entry], over);
    entry = (entry + 1) % map_length;
    entered++;
    if (refused) begin
      return;
    end
    length = code_record(vector, previous, record);
    previous = vector;
    if (stream_bits + length > WORD_BITS * window_words) begin
      refused = 1'b1;
      return;
    end
    for (int j = 0; j < length; j++) begin
      stream[stream_bits + j] = record[j];
    end
    stream_bits += length;
    captured++;
    mask_flag |= over;
  endfunction

  // Check the finished capture when ctl_state first reads DONE.
  function automatic void finish_capture(longint at_edge);
    int words;
    int wrong;
    string ending;
    words = (stream_bits + WORD_BITS - 1) / WORD_BITS;
    wrong = 0;
    if (!stopped && !refused) begin
      fail("DONE before a stop command or a full window");
    end
    for (int lane = 0; lane < 2; lane++) begin
      int expected_count;
      expected_count = (words + 1 - lane) / 2;
      if (seen_words[lane].size() != expected_count) begin
        fail($sformatf("lane %0d sent %0d words before DONE, expected %0d", lane, seen_words[lane].size(),
                       expected_count));
      end
      for (int i = 0; i < seen_words[lane].size() && i < expected_count; i++) begin
        if (seen_words[lane][i] !== expected_word(2 * i + lane)) begin
          wrong++;
          if (wrong <= 4) begin
            fail($sformatf("word %0d: %h, expected %h", 2 * i + lane, seen_words[lane][i],
                           expected_word(2 * i + lane)));
          end
        end
      end
    end
    if (ctl_overflow !== 1'b0) begin
      fail("ctl_overflow set, but no step was lost");
    end
    if (ctl_mask_overflow !== mask_flag) begin
      fail($sformatf("ctl_mask_overflow %b, expected %b", ctl_mask_overflow, mask_flag));
    end
    done_steps = captured;
    done_words = words;
    captures_done++;
    expect_flags(1'b1, 1'b0, mask_flag, at_edge);
    ending = refused ? "a full window" : "a stop";
    note($sformatf("capture %0d done after %s: %0d steps entered, %0d captured, %0d words, %0d wrong", captures_done,
                   ending, entered, captured, words, wrong));
    change_state(MODEL_DONE, at_edge);
  endfunction

  // Check the pins before every edge, and follow the partition in the model.
  always @(posedge sample_core) begin
    longint at_edge;
    logic credit_write;
    int read_now;
    string reset_text;
    at_edge = edges + 1;

    // core reset: the partition and the top's buffers start again empty
    if (!core_rst_n) begin
      quiet_until = at_edge + 6;
      hold_words = '{0, 0};
      credit_next = '0;
      map_pending = 1'b0;
      read_kind.delete();
      read_addr.delete();

      // The reset clears the flags in every state.
      expect_flags(1'b1, 1'b0, 1'b0, at_edge + 4);
      if (model_state != MODEL_IDLE) begin
        change_state(MODEL_IDLE, at_edge);
      end
    end

    // flags in IDLE and DONE, also while core_rst_n is asserted
    if (checking && sample_h) begin
      if (!h_rst_n && model_state != MODEL_CAPTURE) begin
        expect_flags(1'b1, 1'b0, 1'b0, at_edge + 4);
      end else if (flags_known && !flags_reported && model_state != MODEL_CAPTURE && at_edge > flags_settle_edge
                   && (ctl_overflow !== expected_overflow || ctl_mask_overflow !== expected_mask_overflow)) begin
        reset_text = core_rst_n ? "" : " with core_rst_n asserted";
        fail($sformatf("ctl_overflow %b ctl_mask_overflow %b in state %0d%s, expected %b %b", ctl_overflow, ctl_mask_overflow,
                       model_state, reset_text, expected_overflow, expected_mask_overflow));
        flags_reported = 1'b1;
      end
    end
    if (checking && at_edge > quiet_until) begin

      // descriptor on clk_q edges
      if (sample_q) begin
        q_since_change++;
        if (q_since_change >= 2) begin
          if (model_state == MODEL_DONE) begin
            if (desc_valid !== 1'b1 || desc_step_count !== STEP_COUNT_BITS'(done_steps) ||
                desc_word_count !== WORD_COUNT_BITS'(done_words)) begin
              fail($sformatf("descriptor %b %0d steps %0d words, expected 1 %0d %0d", desc_valid, desc_step_count,
                             desc_word_count, done_steps, done_words));
            end
          end else if (desc_valid !== 1'b0) begin
            fail("desc_valid set while no capture is done");
          end
        end
      end

      // control commands and state on clk_h edges
      if (sample_h) begin
        if (ctl_state !== 2'(model_state)) begin
          if (model_state == MODEL_CAPTURE && ctl_state === 2'(MODEL_DONE) && at_edge > state_change_edge + 2) begin
            finish_capture(at_edge);
          end else if (!(at_edge <= state_change_edge + 2)) begin
            fail($sformatf("ctl_state %0d, expected %0d", ctl_state, model_state));
          end
        end
        seen_state = int'(ctl_state);
        if (!h_rst_n && model_state == MODEL_CAPTURE && !stopped) begin
          stopped = 1'b1;
          stop_edge = at_edge;
        end
        if (!h_rst_n) begin
          length_register = MAP_ENTRIES;
          window_register = WINDOW_WORDS;
        end else if (ctl_valid) begin
          case (ctl_addr)
            CTL_MAP_LENGTH: length_register = int'(ctl_wdata[MAP_LENGTH_BITS-1:0]);
            CTL_WINDOW_LENGTH: window_register = 2 * int'(ctl_wdata[WINDOW_LENGTH_BITS-1:1]);
            CTL_COMMAND: begin
              if (ctl_wdata[0] && model_state != MODEL_CAPTURE) begin
                open_capture(at_edge);
              end
              if (ctl_wdata[1] && model_state == MODEL_CAPTURE && !stopped) begin
                stopped = 1'b1;
                stop_edge = at_edge;
              end
            end
            default: ;
          endcase
        end
      end

      // probe-map requests
      read_now = read_kind.exists(at_edge) ? read_kind[at_edge] : 0;
      if (read_now == READ_MUST && map_read !== 1'b1) begin
        fail($sformatf("no map_read for a step of the capture (entry %0d)", read_addr[at_edge]));
      end else if (read_now != 0 && map_read === 1'b1 && map_addr !== MAP_ADDRESS_BITS'(read_addr[at_edge])) begin
        fail($sformatf("map_addr %0d, expected entry %0d", map_addr, read_addr[at_edge]));
      end else if (read_now == 0 && map_read !== 1'b0) begin
        fail($sformatf("map_read %b on an edge that requests no entry (state %0d)", map_read, model_state));
      end

      // After a step behind a full window goes without a request, so must every later one.
      if (read_now == READ_MAY && map_read !== 1'b1) begin
        may_closed = 1'b1;
        foreach (read_kind[later]) begin
          if (read_kind[later] == READ_MAY) begin
            read_kind[later] = 0;
          end
        end
      end
      read_kind.delete(at_edge);
      read_addr.delete(at_edge);

      // capture words and the holding buffers
      if (cap_valid0 === 1'b1) begin
        seen_words[0].push_back(cap_data0);
      end
      if (cap_valid1 === 1'b1) begin
        seen_words[1].push_back(cap_data1);
      end
      if ((cap_valid0 === 1'b1 || cap_valid1 === 1'b1) && model_state != MODEL_CAPTURE) begin
        fail($sformatf("capture word sent in state %0d", model_state));
      end
      if (cap_valid0 !== 1'b0 && cap_valid0 !== 1'b1 || cap_valid1 !== 1'b0 && cap_valid1 !== 1'b1) begin
        fail("cap_valid unknown");
      end
    end

    // the top's side, which follows the pins even while the checks wait
    map_pending = map_read === 1'b1;
    map_pending_addr = map_addr;
    for (int lane = 0; lane < 2; lane++) begin
      logic valid;
      valid = lane == 0 ? cap_valid0 === 1'b1 : cap_valid1 === 1'b1;
      if (valid && core_rst_n) begin
        if (hold_words[lane] == HOLD_WORDS) begin
          fail($sformatf("lane %0d sent a word without a credit", lane));
        end
        hold_words[lane]++;
      end
      // Write one held word a cycle unless the evaluation port holds the bank, and return its credit from a
      // register, as the top's bank does. The partition then sees the credit two edges after cap_valid at the earliest.
      credit_write = hold_words[lane] > 0 && !bank_stalled(lane, at_edge) && core_rst_n;
      if (credit_write) begin
        hold_words[lane]--;
      end
      credit_next[lane] = credit_write;
    end

    // steps last, so that a start or stop on this edge is already known
    if (checking && at_edge > quiet_until && res_valid) begin
      take_step(at_edge, res_data);
    end
  end

  // ==== Stimulus ====

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
    #(APPLY_DELAY);
  endtask

  // Wait for the drive point after the next clk_h edge, unless one has just passed.
  task automatic to_h_edge();
    if (last_h_edge != edges) begin
      do begin
        @(posedge clk_core);
        #(APPLY_DELAY);
      end while (last_h_edge != edges);
    end
  endtask

  // Write the control bus for one clk_h cycle.
  task automatic control(logic [1:0] address, int data);
    to_h_edge();
    ctl_valid = 1'b1;
    ctl_addr = address;
    ctl_wdata = WINDOW_LENGTH_BITS'(data);
    do begin
      @(posedge clk_core);
      #(APPLY_DELAY);
    end while (last_h_edge != edges);
    ctl_valid = 1'b0;
    ctl_wdata = WINDOW_LENGTH_BITS'($urandom());
    ctl_addr = 2'($urandom());
  endtask

  task automatic start_capture(int length, int window);
    control(CTL_MAP_LENGTH, length);
    control(CTL_WINDOW_LENGTH, window);
    control(CTL_COMMAND, 1);
  endtask

  task automatic stop_capture();
    control(CTL_COMMAND, 2);
  endtask

  // Wait until ctl_state reads a state at a clk_h edge, then return at the drive point after that edge.
  task automatic wait_state(int state, int limit);
    int waited;
    waited = 0;
    do begin
      @(posedge clk_core);
      #(APPLY_DELAY);
      waited++;
    end while (!(last_h_edge == edges && seen_state == state) && waited < limit);
    if (waited >= limit) begin
      fail($sformatf("ctl_state still not %0d after %0d cycles", state, limit));
    end
  endtask

  // Send steps, each cycle one with the given chance in percent.
  task automatic send_steps(int count, int chance, int flips);
    int sent;
    sent = 0;
    while (sent < count) begin
      if ($urandom_range(99) < chance) begin
        for (int f = 0; f < flips; f++) begin
          int bit_index;
          bit_index = $urandom_range(RESULT_BITS - 1);
          res_data[bit_index] = !res_data[bit_index];
        end
        res_valid = 1'b1;
        sent++;
      end else begin
        res_valid = 1'b0;
        res_data = {$urandom(), $urandom(), $urandom(), $urandom()};
      end
      cycles(1);
    end
    res_valid = 1'b0;
  endtask

  task automatic send_step(logic [RESULT_BITS-1:0] data);
    res_data = data;
    res_valid = 1'b1;
    cycles(1);
    res_valid = 1'b0;
  endtask

  function automatic logic [RESULT_BITS-1:0] random_mask(int selected);
    logic [RESULT_BITS-1:0] mask;
    mask = '0;
    for (int k = 0; k < selected; k++) begin
      mask[$urandom_range(RESULT_BITS - 1)] = 1'b1;
    end
    return mask;
  endfunction

  task automatic fill_map(int over_every);
    for (int e = 0; e < MAP_ENTRIES; e++) begin
      if (over_every > 0 && $urandom_range(over_every - 1) == 0) begin
        map_table[e] = random_mask(2 * PROBE_BITS);
      end else begin
        map_table[e] = random_mask(PROBE_BITS);
      end
    end
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    core_rst_n = 1'b0;
    h_rst_n = 1'b0;
    cycles(RESET_CYCLES + 4);
    rst_n = 1'b1;
    core_rst_n = 1'b1;
    h_rst_n = 1'b1;
    cycles(8);
    expect_flags(1'b1, 1'b0, 1'b0, edges);
    checking = 1'b1;
  endtask

  // ==== Tests ====

  // map_read only for the steps of a capture, in entry order, and none in IDLE or DONE
  task automatic test_map_read();
    fill_map(16);
    note("steps in IDLE");
    send_steps(40, 60, 3);
    cycles(10);

    note("capture with MAP_LENGTH 5, steps with gaps");
    start_capture(5, 512);
    fork
      send_steps(60, 50, 6);
      begin
        cycles(30);
        note("start while the capture runs, which is ignored");
        control(CTL_COMMAND, 1);
      end
    join
    stop_capture();
    wait_state(MODEL_DONE, 200);
    note("steps in DONE");
    send_steps(40, 70, 6);

    note("capture with MAP_LENGTH 1 and entries that select more than P bits");
    map_table[0] = random_mask(2 * PROBE_BITS);
    start_capture(1, 64);
    send_steps(30, 100, 2);
    stop_capture();
    wait_state(MODEL_DONE, 200);

    note("capture with MAP_LENGTH 256 over a wrap of the map, steps back to back");
    fill_map(0);
    start_capture(256, 512);
    send_steps(300, 100, 1);
    stop_capture();
    wait_state(MODEL_DONE, 200);
    send_steps(20, 100, 4);
    cycles(20);
  endtask

  // Fill a two-word window with two 64-bit records, then send a burst whose first step the window refuses.
  task automatic fill_small_window();
    logic [RESULT_BITS-1:0] first;
    first = {64'd0, 64'h0011_2233_4455_6677};
    start_capture(1, 2);
    cycles(4);
    send_step(first);
    send_step(first ^ {64'd0, 64'h00ff_ffff_ffff_ffff});
    cycles(30);
  endtask

  // Restart at once from DONE: the new capture must hold only its own steps.
  task automatic restart_after_done(int new_steps);
    wait_state(MODEL_DONE, 400);
    note($sformatf("start at once after DONE, then %0d steps", new_steps));
    control(CTL_COMMAND, 1);
    cycles(30);
    send_steps(new_steps, 100, 5);
    cycles(10);
    stop_capture();
    wait_state(MODEL_DONE, 400);
  endtask

  task automatic test_drain();
    for (int e = 0; e < MAP_ENTRIES; e++) begin
      map_table[e] = {64'd0, {64{1'b1}}};
    end

    note("window end with the pipeline full behind the refused step");
    fill_small_window();
    send_steps(14, 100, 9);
    restart_after_done(0);
    note("window end, restart with steps");
    fill_small_window();
    send_steps(14, 100, 9);
    restart_after_done(6);

    note("stop, then a window end while the pipeline drains");
    fill_small_window();
    fork
      send_steps(14, 100, 9);
      begin
        cycles(3);
        stop_capture();
      end
    join
    restart_after_done(3);

    note("stop with the pipeline full and a large window");
    fill_map(8);
    start_capture(7, 512);
    fork
      send_steps(80, 100, 20);
      begin
        cycles(50);
        stop_capture();
      end
    join
    restart_after_done(0);
    cycles(20);
  endtask

  // resets of the partition in mid-capture
  task automatic test_resets();
    fill_map(0);
    note("core_rst_n in mid-capture");
    start_capture(9, 512);
    fork
      send_steps(60, 80, 8);
      begin
        cycles(40);
        core_rst_n = 1'b0;
        cycles(RESET_CYCLES);
        core_rst_n = 1'b1;
      end
    join
    cycles(20);
    if (seen_state != MODEL_IDLE) begin
      fail($sformatf("ctl_state %0d after core_rst_n, expected IDLE", seen_state));
    end
    note("capture after core_rst_n");
    start_capture(9, 512);
    send_steps(50, 80, 8);
    stop_capture();
    wait_state(MODEL_DONE, 200);

    note("h_rst_n in mid-capture stops it, and the next capture takes the reset lengths");
    start_capture(3, 64);
    fork
      send_steps(60, 90, 8);
      begin
        cycles(30);
        to_h_edge();
        h_rst_n = 1'b0;
        repeat (4) to_h_edge_next();
        h_rst_n = 1'b1;
      end
    join
    wait_state(MODEL_DONE, 300);
    control(CTL_COMMAND, 1);
    send_steps(300, 100, 3);
    stop_capture();
    wait_state(MODEL_DONE, 300);
    cycles(20);
    test_flags_across_reset();
  endtask

  task automatic to_h_edge_next();
    do begin
      @(posedge clk_core);
      #(APPLY_DELAY);
    end while (last_h_edge != edges);
  endtask

  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_h_reset();
    to_h_edge();
    h_rst_n = 1'b0;
    repeat (4) to_h_edge_next();
    h_rst_n = 1'b1;
  endtask

  // Wait for ctl_state at clk_h edges, for use while the model's checks rest.
  task automatic wait_ctl_state(int state, int limit);
    for (int waited = 0; waited < limit; waited++) begin
      to_h_edge_next();
      if (ctl_state === 2'(state)) return;
    end
    fail($sformatf("ctl_state still %0d after %0d clk_h cycles, waiting for %0d", ctl_state, limit, state));
  endtask

  task automatic check_flag_pins(logic overflow, logic mask_overflow, string what);
    if (ctl_overflow !== overflow || ctl_mask_overflow !== mask_overflow) begin
      fail($sformatf("ctl_overflow %b ctl_mask_overflow %b %s, expected %b %b", ctl_overflow, ctl_mask_overflow, what,
                     overflow, mask_overflow));
    end
  endtask

  // An entry of the lowest P + 9 bits, of which the partition keeps the lowest P and sets mask_overflow.
  function automatic logic [RESULT_BITS-1:0] wide_mask();
    return {{(RESULT_BITS - PROBE_BITS - 9){1'b0}}, {(PROBE_BITS + 9){1'b1}}};
  endfunction

  // overflow and mask_overflow are cleared by the next start, by h_rst_n and by core_rst_n
  task automatic test_flags_across_reset();
    int saved_mode;

    note("mask_overflow set in DONE, then cleared by the next start");
    map_table[0] = wide_mask();
    start_capture(1, 64);
    send_steps(10, 100, 8);
    stop_capture();
    wait_state(MODEL_DONE, 200);
    check_flag_pins(1'b0, 1'b1, "in DONE after a capture whose mask selects P + 9 bits");
    map_table[0] = {{(RESULT_BITS - PROBE_BITS){1'b0}}, {PROBE_BITS{1'b1}}};
    start_capture(1, 64);
    cycles(8);
    check_flag_pins(1'b0, 1'b0, "after a start that follows mask_overflow");
    send_steps(10, 100, 8);
    stop_capture();
    wait_state(MODEL_DONE, 200);

    note("mask_overflow cleared by core_rst_n in DONE");
    map_table[0] = wide_mask();
    start_capture(1, 64);
    send_steps(10, 100, 8);
    stop_capture();
    wait_state(MODEL_DONE, 200);
    check_flag_pins(1'b0, 1'b1, "in DONE after a capture whose mask selects P + 9 bits");
    pulse_core_reset();
    cycles(8);
    check_flag_pins(1'b0, 1'b0, "after core_rst_n in DONE");
    if (ctl_state !== 2'(MODEL_IDLE)) begin
      fail($sformatf("ctl_state %0d after core_rst_n in DONE, expected IDLE", ctl_state));
    end

    note("mask_overflow cleared by h_rst_n in DONE");
    map_table[0] = wide_mask();
    start_capture(1, 64);
    send_steps(10, 100, 8);
    stop_capture();
    wait_state(MODEL_DONE, 200);
    pulse_h_reset();
    cycles(8);
    check_flag_pins(1'b0, 1'b0, "after h_rst_n in DONE");

    // The model does not follow a lost step, so its checks rest from the start to the core reset.
    note("overflow from a step lost while lane 0's bank is held, cleared by core_rst_n");
    fill_map(0);
    checking = 1'b0;
    saved_mode = stall_mode;
    held_lane = 0;
    stall_mode = STALL_HOLD;
    start_capture(1, 512);
    send_steps(100, 100, 40);
    stall_mode = saved_mode;
    wait_ctl_state(MODEL_DONE, 400);
    check_flag_pins(1'b1, 1'b0, "after a step lost with lane 0's bank held");
    pulse_core_reset();
    cycles(8);
    check_flag_pins(1'b0, 1'b0, "after core_rst_n in DONE");
    if (ctl_state !== 2'(MODEL_IDLE)) begin
      fail($sformatf("ctl_state %0d after core_rst_n in DONE, expected IDLE", ctl_state));
    end
    expect_flags(1'b1, 1'b0, 1'b0, edges);
    checking = 1'b1;
    start_capture(9, 512);
    cycles(8);
    check_flag_pins(1'b0, 1'b0, "after a start that follows overflow and core_rst_n");
    send_steps(40, 80, 8);
    stop_capture();
    wait_state(MODEL_DONE, 200);
    cycles(20);
  endtask

  // random captures, with the lanes' banks free or stalled at the evaluation bound
  task automatic test_random();
    int count;
    count = 8;
    for (int capture = 0; capture < count; capture++) begin
      int length;
      int window;
      int steps;
      int chance;
      logic immediate;
      fill_map($urandom_range(1) == 0 ? 0 : 12);
      case ($urandom_range(3))
        0: length = 1;
        1: length = $urandom_range(2, 9);
        2: length = $urandom_range(10, 256);
        default: length = 256;
      endcase
      case ($urandom_range(2))
        0: window = 2 * $urandom_range(1, 8);
        1: window = 2 * $urandom_range(9, 60);
        default: window = 512;
      endcase
      steps = $urandom_range(1, 300);
      chance = $urandom_range(1) == 0 ? 100 : $urandom_range(40, 95);
      note($sformatf("capture: MAP_LENGTH %0d, window %0d words, %0d steps at %0d%%", length, window, steps,
                     chance));
      start_capture(length, window);
      fork
        send_steps(steps, chance, $urandom_range(1, 40));
        begin
          cycles($urandom_range(steps / 2, steps + 20));
          stop_capture();
        end
      join
      res_valid = 1'b0;
      wait_state(MODEL_DONE, 600);
      immediate = $urandom_range(1) == 0;
      if (!immediate) begin
        send_steps($urandom_range(0, 30), 80, 4);
      end
    end
    cycles(20);
  endtask

  // ==== Run ====

  string test_name = "";
  string banks = "";
  int seed = 1;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "map_read";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($test$plusargs("stall")) begin
      stall_mode = STALL_BOUND;
      stall_phase[0] = $urandom_range(BOUND_CYCLES - 1);
      stall_phase[1] = $urandom_range(BOUND_CYCLES - 1);
    end
    banks = stall_mode == STALL_BOUND ? "stalled 12 cycles in 36" : "free";
    note($sformatf("run test=%s seed=%0d, P = %0d, lane banks %s", test_name, seed, PROBE_BITS, banks));
    fork
      begin
        #(30000.0);
        fail("watchdog: still running after 30 us");
        $display("BENCH FAIL: watchdog");
        $error("watchdog expired");
        $finish;
      end
    join_none

    power_up();
    case (test_name)
      "map_read": test_map_read();
      "drain": test_drain();
      "resets": test_resets();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (captures_done == 0) begin
      fail("no capture finished");
    end
    note($sformatf("%0d captures checked", captures_done));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
