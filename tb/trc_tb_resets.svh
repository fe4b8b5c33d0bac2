// Reset tests: core_reset, axil_reset, axis_reset, block_reset

  // Each pulse starts at a drive point of its clock and lasts the minimum length.
  task pulse_core_reset();
    core_rst_n_set = 1'b0;
    core_cycles(RESET_CORE_CYCLES);
    core_rst_n_set = 1'b1;
    note("core_rst_n pulsed for 16 clk_core cycles");
  endtask

  task pulse_axil_reset();
    h_cycles(1);
    s_axil_aresetn_set = 1'b0;
    h_cycles(RESET_HOST_CYCLES);
    s_axil_aresetn_set = 1'b1;
    note("s_axil_aresetn pulsed for 4 clk_h cycles");
  endtask

  task pulse_axis_reset();
    q_cycles(1);
    m_axis_aresetn_set = 1'b0;
    q_cycles(RESET_HOST_CYCLES);
    m_axis_aresetn_set = 1'b1;
    note("m_axis_aresetn pulsed for 4 clk_q cycles");
  endtask

  task queue_access(input bit write, input int bank, input int address, input logic [63:0] data,
                    input longint at_edge);
    int tag;
    u_eval.issue(write, bank, address, data, at_edge, tag);
  endtask

  // Issue a start capture where its bvalid would launch at edge E + offset of a core_rst_n pulse, from the
  // start latency measured first. A start that the pulse meets before the channel has taken it waits for the
  // release, so its bvalid may come later than aimed but never earlier, and the channel then captures. The
  // write is issued on a clk_h edge, as in start_latency, and the pulse is moved by one clk_core cycle to
  // reach the other phase of E.
  task start_around_release(input int channel, input int latency, input int offset);
    int response;
    int early;
    int wait_cycles;
    longint bvalid_edge;
    string what;

    early = ((latency - RESET_CORE_CYCLES - 1 - offset) % 2 + 2) % 2;
    wait_cycles = offset + RESET_CORE_CYCLES + 1 + early - latency;
    while (wait_cycles < 0) begin
      early += 2;
      wait_cycles += 2;
    end
    h_cycles(1);
    fork
      begin
        if (wait_cycles > 0) core_cycles(wait_cycles);
        u_master.write(channel_address(channel, OFFSET_CONTROL), COMMAND_START, response);
      end
      begin
        if (early > 0) core_cycles(early);
        pulse_core_reset();
      end
    join
    bvalid_edge = axil_bvalid_edge;
    what = $sformatf("with bvalid aimed at E + %0d", offset);
    expect_response(response, RESPONSE_OKAY, $sformatf("start capture of channel %0d %s", channel, what));
    if (bvalid_edge - core_release_edge < offset) begin
      fail($sformatf("channel %0d: bvalid of the start launched at E + %0d, before E + %0d where the bench aimed it",
                     channel, bvalid_edge - core_release_edge, offset));
    end
    check_start_taken(channel, what);
    note($sformatf("channel %0d: start capture %s, bvalid launched at E %s", channel, what,
                   offset_text(bvalid_edge - core_release_edge)));
  endtask

  // Measure the edges from a write issued on a clk_h edge to the bvalid of its start capture.
  task start_latency(input int channel, output int latency);
    longint issue;
    h_cycles(1);
    issue = u_clock.edges;
    register_write(channel_address(channel, OFFSET_CONTROL), COMMAND_START, RESPONSE_OKAY, "start capture");
    latency = int'(axil_bvalid_edge - issue);
    register_write(channel_address(channel, OFFSET_CONTROL), COMMAND_STOP, RESPONSE_OKAY, "stop capture");
    wait_state(channel, STATE_DONE, 100, "after a start and stop", 4'b0001 << STATE_CAPTURE);
  endtask

  task test_core_reset();
    longint start;
    longint reads_before;
    int answered;

    u_case.load("short");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      configure_channel(channel);
    end
    scratch_outside_windows();

    // evaluation traffic into the reset
    for (int bank = 0; bank < BANKS; bank++) begin
      u_eval.write_word(bank, 100 + bank, {32'hC0DE_0000, 32'(bank)});
    end
    u_eval.traffic_mode = TRAFFIC_RANDOM;
    core_cycles(60);
    u_eval.traffic_mode = TRAFFIC_OFF;
    u_eval.drain();

    // Place accesses at fixed edges around the pulse, where core_rst_n is first sampled low at L = 10 and
    // high again at E = 26. Reads at L - 2 and L - 1 go in the first round, writes there in the second.
    for (int round = 0; round < 2; round++) begin
      start = u_eval.edges;
      reads_before = u_eval.checked_reads;
      answered = 0;
      for (int offset = 5; offset <= 7; offset++) begin
        queue_access(1'b0, offset, 100 + offset, 64'd0, start + offset);
        answered++;
      end
      if (round == 0) begin
        queue_access(1'b0, 1, 101, 64'd0, start + 8);
        queue_access(1'b0, 2, 102, 64'd0, start + 9);
      end else begin
        queue_access(1'b1, 1, 101, {32'h1111_0008, 32'(round)}, start + 8);
        queue_access(1'b1, 2, 102, {32'h2222_0009, 32'(round)}, start + 9);
      end
      queue_access(1'b1, 3, 103, {32'h3333_0010, 32'(round)}, start + 10);
      queue_access(1'b1, 4, 104, {32'h4444_0017, 32'(round)}, start + 17);
      queue_access(1'b1, 6, 106, {32'h6666_0025, 32'(round)}, start + 25);
      queue_access(round == 0, 0, 100, {32'h0000_0026, 32'(round)}, start + 26);
      queue_access(1'b1, 5, 105, {32'h5555_0027, 32'(round)}, start + 27);
      queue_access(1'b0, 5, 105, 64'd0, start + 28);
      answered++;
      for (int bank = 0; bank <= 6; bank++) begin
        if (bank != 5) begin
          queue_access(1'b0, bank, 100 + bank, 64'd0, start + 29 + bank);
          answered++;
        end
      end
      core_cycles(9);
      pulse_core_reset();
      u_eval.drain();
      if (u_eval.checked_reads - reads_before != answered) begin
        fail($sformatf("eval: %0d reads answered around core_rst_n in round %0d, expected %0d", u_eval.checked_reads - reads_before,
                       round, answered));
      end
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_state(channel, STATE_IDLE, "after core_rst_n");
    end
    note("evaluation port checked across core_rst_n, with reads and writes at L - 2 and L - 1 and a request at E + 1");

    // core_rst_n in mid-capture beside evaluation traffic, in 64-word windows so that capture words are
    // still being written to the banks when it comes
    register_write(channel_address(0, OFFSET_WINDOW_LENGTH), 32'd64);
    register_write(channel_address(1, OFFSET_WINDOW_BASE), 32'd64);
    register_write(channel_address(1, OFFSET_WINDOW_LENGTH), 32'd64);
    for (int lane = 0; lane < 2; lane++) begin
      u_eval.set_scratch(lane, 0, 31, 1'b0);
      u_eval.set_scratch(2 + lane, 32, 63, 1'b0);
    end
    u_eval.traffic_mode = TRAFFIC_BOUND;
    start_and_send(4'b0011, 5);
    fork
      send_random_steps(4'b0011, 40);
      begin
        core_cycles(24);
        pulse_core_reset();
      end
    join
    for (int channel = 0; channel < CHANNELS; channel++) begin
      wait_state(channel, STATE_IDLE, 20, "after core_rst_n in mid-capture", 4'b0001 << STATE_CAPTURE);
    end
    register_check(channel_address(1, OFFSET_MAP_LENGTH), 32'(u_case.map_length(1)), 32'hFFFF_FFFF, "MAP_LENGTH after core_rst_n");
    register_check(channel_address(1, OFFSET_WINDOW_BASE), 32'd64, 32'hFFFF_FFFF, "WINDOW_BASE after core_rst_n");
    register_check(channel_address(1, OFFSET_WINDOW_LENGTH), 32'd64, 32'hFFFF_FFFF, "WINDOW_LENGTH after core_rst_n");
    register_write(channel_address(0, OFFSET_WINDOW_LENGTH), 32'(u_case.window_length(0)));
    register_write(channel_address(1, OFFSET_WINDOW_BASE), 32'(u_case.window_base(1)));
    register_write(channel_address(1, OFFSET_WINDOW_LENGTH), 32'(u_case.window_length(1)));
    start_and_send(4'b0011, u_case.steps_sent);
    stop_channels(4'b0011);
    check_case_capture(0, "after core_rst_n");
    check_case_capture(1, "after core_rst_n");
    readback_case(0, "after core_rst_n");
    readback_case(1, "after core_rst_n");

    // core_rst_n in mid-readback: the stream still ends after STEP_COUNT
    u_eval.traffic_mode = TRAFFIC_OFF;
    u_eval.drain();
    u_case.load("basic");
    configure_channel(2);
    register_write(channel_address(2, OFFSET_WINDOW_LENGTH), 32'd200, RESPONSE_OKAY, "WINDOW_LENGTH");
    scratch_outside(2, 0, 200);
    u_eval.traffic_mode = TRAFFIC_BOUND;
    start_and_send(4'b0100, u_case.steps_sent);
    stop_channels(4'b0100);
    check_case_capture(2, "before the readback");
    expect_case_vectors(2, u_case.step_count(2));
    u_sink.ready_mode = READY_RANDOM;
    u_sink.ready_percent = 50;
    u_sink.expect_readback(2, u_case.step_count(2) * beats_per_step);
    register_write(channel_address(2, OFFSET_CONTROL), COMMAND_READBACK, RESPONSE_OKAY, "start readback");
    wait_beats(60, 1000);
    u_sink.ready_mode = READY_LOW;
    note($sformatf("core_rst_n after %0d beats of the readback", u_sink.count()));
    pulse_core_reset();

    // the readback goes on with its latched counts, and the other channels are IDLE
    register_check(ADDRESS_READBACK, 32'h5, 32'hFFFF_FFFF, "READBACK after core_rst_n in mid-readback");
    register_check(channel_address(2, OFFSET_STATUS), 32'h3, 32'hFFFF_FFFF, "STATUS after core_rst_n in mid-readback");
    check_counts(2, u_case.step_count(2), u_case.word_count(2), "after core_rst_n in mid-readback");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (channel != 2) check_state(channel, STATE_IDLE, "after core_rst_n during a readback of channel 2");
    end
    u_sink.ready_mode = READY_RANDOM;
    wait_beats(u_case.step_count(2) * beats_per_step, 4000);
    q_cycles(24);
    check_beats(2, u_case.step_count(2) * beats_per_step, "across core_rst_n");
    wait_readback_idle(2, "across core_rst_n");
    u_sink.disarm();
    u_eval.traffic_mode = TRAFFIC_OFF;
    u_eval.drain();
    check_scratch("after core_rst_n");

    // start captures with bvalid aimed inside the pulse and just after it, all of which must be taken
    for (int channel = 0; channel < CHANNELS; channel++) begin
      random_window(channel, 100, 64, low_entry());
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int latency;
      start_latency(channel, latency);
      start_around_release(channel, latency, -2);
      start_around_release(channel, latency, 6);
      start_around_release(channel, latency, 7);
    end
    note("start captures checked on every channel with bvalid aimed at E - 2, E + 6 and E + 7: all taken");

    // starts and captures that core_rst_n meets
    measure_handshake();
    readback_starts_across_reset();
    start_captures_across_reset();
    readback_reset_then_stream_reset(1, 0, 512);
    readback_reset_then_stream_reset(2, 168, 344);
    readback_waiting_across_reset(3);
    readback_waiting_across_reset(0);
    collision_after_reset(3, 200);
    collision_after_reset(0, 40);
    flags_across_reset(1);
  endtask

  // probe-map entries: the lowest P bits, and the lowest P + 9 bits, of which the lowest P are kept
  function logic [127:0] low_entry();
    return (128'd1 << probe_bits) - 128'd1;
  endfunction

  function logic [127:0] wide_entry();
    return (128'd1 << (probe_bits + 9)) - 128'd1;
  endfunction

  function string offset_text(input longint offset);
    return (offset < 0) ? $sformatf("- %0d", -offset) : $sformatf("+ %0d", offset);
  endfunction

  // clk_core edges from a write issued on a clk_h edge to the edge H that accepts its AW and W
  int handshake_latency = 4;

  function longint handshake_edge();
    return (axil_aw_edge > axil_w_edge) ? axil_aw_edge : axil_w_edge;
  endfunction

  task measure_handshake();
    longint issue;
    h_cycles(1);
    issue = u_clock.edges;
    register_write(16'h000C, 32'd0, RESPONSE_OKAY, "to an unlisted address");
    handshake_latency = int'(handshake_edge() - issue);
    note($sformatf("AW and W of a write issued on a clk_h edge accepted %0d clk_core edges later", handshake_latency));
  endtask

  // Write so that a core_rst_n pulse is first sampled low at edge L = H + offset, where H accepts the write's
  // AW and W. Phase 1 moves H by two clk_core edges against clk_q.
  task write_around_reset(input logic [15:0] address, input logic [31:0] data, input int offset, input int phase,
                          output int response);
    int lead;
    int write_wait;
    int reset_wait;

    q_cycles(1);
    if (phase > 0) h_cycles(1);

    // A pulse begun at a drive point is first sampled low at the next edge. Whole clk_q cycles before the
    // write keep the phase of H.
    lead = handshake_latency + offset - 1;
    write_wait = (lead < 0) ? 4 * ((3 - lead) / 4) : 0;
    reset_wait = write_wait + lead;
    fork
      begin
        if (write_wait > 0) core_cycles(write_wait);
        u_master.write(address, data, response);
      end
      begin
        if (reset_wait > 0) core_cycles(reset_wait);
        pulse_core_reset();
      end
    join
    if (core_assert_edge - handshake_edge() != offset) begin
      fail($sformatf("core_rst_n first sampled low at edge %0d and the write accepted at %0d: L = H %s, the bench aimed at H %s",
                     core_assert_edge, handshake_edge(), offset_text(core_assert_edge - handshake_edge()), offset_text(offset)));
    end
  endtask

  // Send random steps on one channel from a drive point, one a clk_core cycle, and keep their vectors as
  // probe-map entry 0 gives them.
  task send_random_vectors(input int channel, input int count);
    logic [127:0] data;
    for (int step = 0; step < count; step++) begin
      data = {$urandom(), $urandom(), $urandom(), $urandom()};
      res_valid_set[channel] = 1'b1;
      res_data_set[channel] = data;
      expected_vectors[step] = data[71:0] & probe_mask(probe_bits);
      core_cycles(1);
    end
    idle_results();
  endtask

  // Count the steps of expected_vectors that fit in a window of length words, and the words they fill.
  function void fitting_steps(input int sent, input int length, output int steps, output int words);
    int bits;
    int next;
    bits = 0;
    steps = 0;
    for (int step = 0; step < sent; step++) begin
      next = bits + record_bits(expected_vectors[step], (step == 0) ? 72'd0 : expected_vectors[step - 1], probe_bits);
      if ((next + 63) / 64 > length) break;
      bits = next;
      steps++;
    end
    words = (bits + 63) / 64;
  endfunction

  // Set a window with one probe-map entry; its words are no longer scratch.
  task random_window(input int channel, input int base, input int length, input logic [127:0] entry);
    register_write(channel_address(channel, OFFSET_MAP_LENGTH), 32'd1, RESPONSE_OKAY, "MAP_LENGTH");
    register_write(channel_address(channel, OFFSET_WINDOW_BASE), 32'(base), RESPONSE_OKAY, "WINDOW_BASE");
    register_write(channel_address(channel, OFFSET_WINDOW_LENGTH), 32'(length), RESPONSE_OKAY, "WINDOW_LENGTH");
    write_entry(channel, 0, entry);
    u_eval.set_scratch(2 * channel, base / 2, (base + length) / 2 - 1, 1'b0);
    u_eval.set_scratch(2 * channel + 1, base / 2, (base + length) / 2 - 1, 1'b0);
  endtask

  // Capture random steps, and check DONE with the counts and the flags given.
  task capture_random(input int channel, input int sent, input int length, input logic [3:0] flags,
                      output int steps, output int words);
    register_write(channel_address(channel, OFFSET_CONTROL), COMMAND_START, RESPONSE_OKAY, "start capture");
    send_random_vectors(channel, sent);
    register_write(channel_address(channel, OFFSET_CONTROL), COMMAND_STOP, RESPONSE_OKAY, "stop capture");
    fitting_steps(sent, length, steps, words);
    wait_state(channel, STATE_DONE, 100, "after a capture of random steps", 4'b0001 << STATE_CAPTURE);
    check_counts(channel, steps, words, "of a capture of random steps");
    check_flags(channel, flags, "of a capture of random steps");
  endtask

  // Check a start capture just answered OKAY: the channel reads CAPTURE, and the steps sent after bvalid
  // are captured.
  task check_start_taken(input int channel, input string what);
    logic [31:0] status;
    int steps;
    int words;
    fork
      read_status(channel, status);
      send_random_vectors(channel, 6);
    join
    if (status[1:0] !== 2'(STATE_CAPTURE)) begin
      fail($sformatf("channel %0d: STATUS %h after the OKAY of a start capture %s, expected CAPTURE", channel, status, what));
      return;
    end
    if (status !== 32'(STATE_CAPTURE)) begin
      fail($sformatf("channel %0d: STATUS %h after the OKAY of a start capture %s, expected 00000001", channel, status, what));
    end
    register_write(channel_address(channel, OFFSET_CONTROL), COMMAND_STOP, RESPONSE_OKAY, "stop capture");
    wait_state(channel, STATE_DONE, 100, {"after a start capture ", what}, 4'b0001 << STATE_CAPTURE);
    fitting_steps(6, 64, steps, words);
    check_counts(channel, steps, words, {"of the steps sent after bvalid of a start capture ", what});
  endtask

  // Check the beats taken so far against the first vectors of expected_vectors.
  task check_beat_prefix(input int channel, input string what);
    int wrong;
    wrong = 0;
    for (int beat = 0; beat < u_sink.count(); beat++) begin
      if (u_sink.beat_data[beat] !== expected_beat(beat) || u_sink.beat_user[beat] !== 2'(channel)
          || u_sink.beat_last[beat] !== 1'b0) begin
        if (wrong < 4) begin
          fail($sformatf("readback of channel %0d %s: beat %0d tdata %h tuser %0d tlast %b, expected %h %0d 0", channel, what,
                         beat, u_sink.beat_data[beat], u_sink.beat_user[beat], u_sink.beat_last[beat], expected_beat(beat),
                         channel));
        end
        wrong++;
      end
    end
    if (wrong > 4) begin
      fail($sformatf("readback of channel %0d %s: %0d of the first %0d beats wrong", channel, what, wrong, u_sink.count()));
    end
  endtask

  // Start a readback of 20 steps in a window at 180 with core_rst_n first sampled low at H + offset. From the
  // edge D that takes the start, the readback runs to its end with the capture's vectors; up to D - 1 the
  // capture is discarded, the start ends with SLVERR and nothing is sent.
  task readback_start_around_reset(input int channel, input int offset, input int phase);
    int response;
    int steps;
    int words;
    int beats;
    string what;
    string label;

    capture_random(channel, 20, 64, 4'b0000, steps, words);
    beats = steps * beats_per_step;
    what = $sformatf("with core_rst_n at H %s (phase %0d)", offset_text(offset), phase);
    label = $sformatf("of channel %0d %s", channel, what);
    u_sink.ready_mode = READY_LOW;
    u_sink.expect_readback(channel, beats);
    write_around_reset(channel_address(channel, OFFSET_CONTROL), COMMAND_READBACK, offset, phase, response);
    if (offset >= ((phase == 0) ? READBACK_TAKE_EDGE_PHASE0 : READBACK_TAKE_EDGE_PHASE1)) begin
      expect_response(response, RESPONSE_OKAY, {"start readback ", label});
      register_check(ADDRESS_READBACK, {29'd0, 2'(channel), 1'b1}, 32'hFFFF_FFFF, {"READBACK after a start readback ", label});
      register_check(channel_address(channel, OFFSET_STATUS), 32'(STATE_READBACK), 32'hFFFF_FFFF,
                     {"STATUS after a start readback ", label});
      check_counts(channel, steps, words, {"in a readback ", what});
      u_sink.ready_mode = READY_HIGH;
      wait_beats(beats, 12 * beats + 100);
      q_cycles(8);
      check_beats(channel, beats, what);
      wait_readback_idle(channel, what);
    end else begin
      expect_response(response, RESPONSE_SLVERR, {"start readback ", label});
      u_sink.ready_mode = READY_HIGH;
      q_cycles(24);
      if (u_sink.count() != 0) begin
        fail($sformatf("readback %s: %0d beats after a start whose capture core_rst_n discarded", label, u_sink.count()));
      end
      register_check(ADDRESS_READBACK, 32'd0, 32'hFFFF_FFF9, {"READBACK after a start readback ", label});
      register_check(channel_address(channel, OFFSET_STATUS), 32'(STATE_IDLE), 32'hFFFF_FFFF,
                     {"STATUS after a start readback ", label});
    end
    u_sink.disarm();
    note($sformatf("start readback %s: %s, %0d beats", label, response_name(response), u_sink.count()));
  endtask

  // Sweep L from H - 4 to H + 8 on both clk_q phases of H, channel by channel.
  task readback_starts_across_reset();
    int index;
    index = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      random_window(channel, 180, 64, low_entry());
    end
    for (int offset = -4; offset <= 8; offset++) begin
      for (int phase = 0; phase < 2; phase++) begin
        readback_start_around_reset(index % CHANNELS, offset, phase);
        index++;
      end
    end
    note("start readbacks checked with core_rst_n first sampled low from H - 4 to H + 8, on both clk_q phases of H");
  endtask

  // Write a start capture with H at L + offset of a core_rst_n pulse, from IDLE or DONE. The start is answered
  // OKAY, and the channel reads CAPTURE after bvalid and captures the steps sent after it. Only a start whose
  // bvalid rose before L may instead be ended by the pulse, which leaves the channel in IDLE.
  task start_capture_around_reset(input int channel, input int offset, input int phase, input bit from_done);
    logic [31:0] status;
    int response;
    longint bvalid_edge;
    string what;
    string label;

    // bring the channel to DONE with an empty capture, or to IDLE with a pulse of its own
    read_status(channel, status);
    if (from_done && status[1:0] != 2'(STATE_DONE)) begin
      register_write(channel_address(channel, OFFSET_CONTROL), COMMAND_START, RESPONSE_OKAY, "start capture");
      register_write(channel_address(channel, OFFSET_CONTROL), COMMAND_STOP, RESPONSE_OKAY, "stop capture");
      wait_state(channel, STATE_DONE, 100, "after an empty capture", 4'b0001 << STATE_CAPTURE);
    end else if (!from_done && status[1:0] != 2'(STATE_IDLE)) begin
      pulse_core_reset();
      core_cycles(8);
      check_state(channel, STATE_IDLE, "after core_rst_n in DONE");
    end

    what = $sformatf("from %s with H at L %s (phase %0d)", from_done ? "DONE" : "IDLE", offset_text(offset), phase);
    label = $sformatf("of channel %0d %s", channel, what);
    write_around_reset(channel_address(channel, OFFSET_CONTROL), COMMAND_START, -offset, phase, response);
    bvalid_edge = axil_bvalid_edge;
    expect_response(response, RESPONSE_OKAY, {"start capture ", label});
    // A core_rst_n first sampled at the edge that launches bvalid, or later, may end the capture.
    if (bvalid_edge <= core_assert_edge) begin
      read_status(channel, status);
      if (status[1:0] == 2'(STATE_CAPTURE)) begin
        register_write(channel_address(channel, OFFSET_CONTROL), COMMAND_STOP, RESPONSE_OKAY, "stop capture");
        wait_state(channel, STATE_DONE, 100, {"after a start capture ", what}, 4'b0001 << STATE_CAPTURE);
      end else if (status[1:0] != 2'(STATE_IDLE)) begin
        fail($sformatf("channel %0d: state %s after a start capture %s whose bvalid rose at L or before", channel,
                       state_name(int'(status[1:0])), what));
      end
      note($sformatf("start capture %s: bvalid at L %s, then %s", label, offset_text(bvalid_edge - core_assert_edge),
                     state_name(int'(status[1:0]))));
    end else begin
      check_start_taken(channel, what);
      note($sformatf("start capture %s: bvalid at L %s (E %s)", label, offset_text(bvalid_edge - core_assert_edge),
                     offset_text(bvalid_edge - core_release_edge)));
    end
  endtask

  // Sweep H from L - 16 to E + 8 on both clk_q phases, channel by channel, from IDLE and from DONE in turn.
  task start_captures_across_reset();
    int index;
    index = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      random_window(channel, 100, 64, low_entry());
    end
    for (int offset = -16; offset <= RESET_CORE_CYCLES + 8; offset++) begin
      for (int phase = 0; phase < 2; phase++) begin
        start_capture_around_reset(index % CHANNELS, offset, phase, (offset + phase) % 2 != 0);
        index++;
      end
    end
    note("start captures checked with H from L - 16 to E + 8, on both clk_q phases of H, from IDLE and from DONE");
  endtask

  // core_rst_n 150 cycles into a readback to a slow sink, then m_axis_aresetn before its last beat. The
  // readback goes on across the first, and the second returns the channel to DONE with its counts.
  task readback_reset_then_stream_reset(input int channel, input int base, input int length);
    int steps;
    int words;
    int beats;
    string what;
    longint first_edge;
    longint last_edge;

    random_window(channel, base, length, low_entry());
    capture_random(channel, 300, length, 4'b0000, steps, words);
    beats = steps * beats_per_step;
    what = $sformatf("in a window at %0d + %0d", base, length);
    u_sink.ready_mode = READY_RANDOM;
    u_sink.ready_percent = 33;
    u_sink.expect_readback(channel, beats);
    register_write(channel_address(channel, OFFSET_CONTROL), COMMAND_READBACK, RESPONSE_OKAY, "start readback");
    core_cycles(150);
    note($sformatf("core_rst_n after %0d beats of the readback of channel %0d %s", u_sink.count(), channel, what));
    pulse_core_reset();

    // the readback goes on
    register_check(ADDRESS_READBACK, {29'd0, 2'(channel), 1'b1}, 32'hFFFF_FFFF,
                   $sformatf("READBACK after core_rst_n in the readback of channel %0d %s", channel, what));
    register_check(channel_address(channel, OFFSET_STATUS), 32'(STATE_READBACK), 32'hFFFF_FFFF,
                   $sformatf("channel %0d STATUS after core_rst_n in the readback %s", channel, what));
    check_counts(channel, steps, words, {"after core_rst_n in the readback ", what});
    wait_beats(beats / 2, 12 * beats);
    if (u_sink.count() >= beats) begin
      fail($sformatf("readback of channel %0d %s: all %0d beats sent before m_axis_aresetn", channel, what, beats));
    end
    note($sformatf("m_axis_aresetn after %0d beats of the readback of channel %0d %s", u_sink.count(), channel, what));
    pulse_axis_reset();
    check_beat_prefix(channel, {"before m_axis_aresetn ", what});
    u_sink.disarm();

    // DONE with the counts, and a whole readback after it
    wait_state(channel, STATE_DONE, 40, {"after core_rst_n and m_axis_aresetn in the readback ", what}, 4'b0001 << STATE_READBACK);
    register_check(ADDRESS_READBACK, 32'd0, 32'h0000_0001, "READBACK busy after m_axis_aresetn");
    check_counts(channel, steps, words, {"after core_rst_n and m_axis_aresetn in the readback ", what});
    check_flags(channel, 4'b0000, {"after core_rst_n and m_axis_aresetn in the readback ", what});
    u_sink.ready_mode = READY_HIGH;
    readback_check(channel, steps, {"after core_rst_n and m_axis_aresetn ", what}, first_edge, last_edge);
  endtask

  // A start readback that waits in m_axis_aresetn holds its capture: core_rst_n 30 cycles after the write
  // leaves it in place, and after the stream reset's release the start is answered OKAY and the readback runs.
  task readback_waiting_across_reset(input int channel);
    int steps;
    int words;
    int beats;
    bit written;
    string what;

    random_window(channel, 180, 64, low_entry());
    capture_random(channel, 20, 64, 4'b0000, steps, words);
    beats = steps * beats_per_step;
    what = "started in m_axis_aresetn across core_rst_n";
    q_cycles(1);
    m_axis_aresetn_set = 1'b0;
    q_cycles(2);
    u_sink.ready_mode = READY_LOW;
    u_sink.expect_readback(channel, beats);
    written = 1'b0;
    fork
      begin
        register_write(channel_address(channel, OFFSET_CONTROL), COMMAND_READBACK, RESPONSE_OKAY,
                       $sformatf("start readback of channel %0d in m_axis_aresetn across core_rst_n", channel));
        written = 1'b1;
      end
      begin
        core_cycles(30);
        pulse_core_reset();
        core_cycles(10);
        q_cycles(1);
        if (written) begin
          fail($sformatf("bvalid of the start readback of channel %0d came while m_axis_aresetn was asserted", channel));
        end
        m_axis_aresetn_set = 1'b1;
        note($sformatf("m_axis_aresetn released %0d clk_core cycles after E", u_clock.edges - core_release_edge));
      end
    join

    // the readback of the held capture
    register_check(ADDRESS_READBACK, {29'd0, 2'(channel), 1'b1}, 32'hFFFF_FFFF,
                   $sformatf("READBACK after the start readback of channel %0d %s", channel, what));
    register_check(channel_address(channel, OFFSET_STATUS), 32'(STATE_READBACK), 32'hFFFF_FFFF,
                   $sformatf("channel %0d STATUS after the start readback %s", channel, what));
    check_counts(channel, steps, words, {"in the readback ", what});
    u_sink.ready_mode = READY_HIGH;
    wait_beats(beats, 12 * beats + 100);
    q_cycles(8);
    check_beats(channel, beats, what);
    wait_readback_idle(channel, what);
    u_sink.disarm();
    note($sformatf("readback of channel %0d %s: %0d beats", channel, what, u_sink.count()));
  endtask

  // core_rst_n in a readback to a slow sink, then an evaluation write at E + 40 into a word of the window that
  // the readback has not reached: collision is set. The word is written with the value it holds, so that the
  // readback stays whole.
  task collision_after_reset(input int channel, input int base);
    logic [63:0] data;
    bit answered;
    int address;
    int steps;
    int words;
    int beats;
    string what;

    random_window(channel, base, 300, low_entry());
    capture_random(channel, 300, 300, 4'b0000, steps, words);
    beats = steps * beats_per_step;
    address = base / 2 + 140;
    u_eval.read_word(2 * channel + 1, address, data, answered);
    if (!answered) begin
      fail($sformatf("eval: no response from bank %0d address %0d", 2 * channel + 1, address));
    end
    what = $sformatf("in a window at %0d + 300", base);
    u_sink.ready_mode = READY_RANDOM;
    u_sink.ready_percent = 20;
    u_sink.expect_readback(channel, beats);
    register_write(channel_address(channel, OFFSET_CONTROL), COMMAND_READBACK, RESPONSE_OKAY, "start readback");
    core_cycles(100);
    pulse_core_reset();
    register_check(channel_address(channel, OFFSET_STATUS), 32'(STATE_READBACK), 32'hFFFF_FFFF,
                   $sformatf("channel %0d STATUS after core_rst_n in the readback %s", channel, what));

    // the write, sampled at E + 40
    while (u_clock.edges < core_release_edge + 38) core_cycles(1);
    if (u_sink.count() >= 100) begin
      fail($sformatf("readback of channel %0d %s: %0d beats before the evaluation write, past the word written", channel, what,
                     u_sink.count()));
    end
    u_eval.write_word(2 * channel + 1, address, data);
    note($sformatf("evaluation write to bank %0d address %0d at E + %0d, after %0d beats of the readback of channel %0d %s",
                   2 * channel + 1, address, u_clock.edges + 2 - core_release_edge, u_sink.count(), channel, what));
    u_eval.drain();
    register_check(channel_address(channel, OFFSET_STATUS), 32'h43, 32'hFFFF_FFFF,
                   $sformatf("channel %0d STATUS after an evaluation write into the window after core_rst_n in the readback %s",
                             channel, what));

    // the readback ends whole, and the flag stays
    u_sink.ready_mode = READY_HIGH;
    wait_beats(beats, 12 * beats + 100);
    q_cycles(8);
    check_beats(channel, beats, what);
    wait_readback_idle(channel, what, 32'h40);
    u_sink.disarm();
  endtask

  // overflow and mask_overflow survive core_rst_n, which takes DONE to IDLE and leaves READBACK as it is, and
  // are cleared by the next start taken and by s_axil_aresetn.
  task flags_across_reset(input int channel);
    int steps;
    int words;
    int beats;

    // mask_overflow in DONE
    random_window(channel, 40, 64, wide_entry());
    capture_random(channel, 12, 64, 4'b0010, steps, words);
    pulse_core_reset();
    register_check(channel_address(channel, OFFSET_STATUS), 32'h20, 32'hFFFF_FFFF,
                   $sformatf("channel %0d STATUS of a capture with mask_overflow after core_rst_n in DONE", channel));

    // mask_overflow in READBACK
    capture_random(channel, 12, 64, 4'b0010, steps, words);
    beats = steps * beats_per_step;
    u_sink.ready_mode = READY_LOW;
    u_sink.expect_readback(channel, beats);
    register_write(channel_address(channel, OFFSET_CONTROL), COMMAND_READBACK, RESPONSE_OKAY, "start readback");
    register_check(channel_address(channel, OFFSET_STATUS), 32'h23, 32'hFFFF_FFFF,
                   $sformatf("channel %0d STATUS in READBACK before core_rst_n", channel));
    pulse_core_reset();
    register_check(channel_address(channel, OFFSET_STATUS), 32'h23, 32'hFFFF_FFFF,
                   $sformatf("channel %0d STATUS of a capture with mask_overflow after core_rst_n in READBACK", channel));
    u_sink.ready_mode = READY_HIGH;
    wait_beats(beats, 12 * beats + 100);
    q_cycles(8);
    check_beats(channel, beats, "with mask_overflow across core_rst_n");
    wait_readback_idle(channel, "with mask_overflow across core_rst_n", 32'h20);
    u_sink.disarm();

    // the next start clears it
    register_write(channel_address(channel, OFFSET_CONTROL), COMMAND_START, RESPONSE_OKAY, "start capture");
    register_check(channel_address(channel, OFFSET_STATUS), 32'h01, 32'hFFFF_FFFF,
                   $sformatf("channel %0d STATUS after a start that follows mask_overflow and core_rst_n", channel));
    register_write(channel_address(channel, OFFSET_CONTROL), COMMAND_STOP, RESPONSE_OKAY, "stop capture");
    wait_state(channel, STATE_DONE, 100, "after an empty capture", 4'b0001 << STATE_CAPTURE);
    check_flags(channel, 4'b0000, "after an empty capture");

    // overflow in DONE, from a step lost while the evaluation port holds lane 0's bank
    random_window(channel, 0, 384, low_entry());
    u_eval.set_scratch(2 * channel, 192, BANK_WORDS - 1, 1'b1);
    u_eval.flood_bank = 2 * channel;
    u_eval.traffic_mode = TRAFFIC_FLOOD;
    register_write(channel_address(channel, OFFSET_CONTROL), COMMAND_START, RESPONSE_OKAY, "start capture");
    send_random_vectors(channel, 80);
    u_eval.traffic_mode = TRAFFIC_OFF;
    u_eval.drain();
    wait_state(channel, STATE_DONE, 100, "after a lost step", 4'b0001 << STATE_CAPTURE);
    check_flags(channel, 4'b0001, "after a lost step");
    pulse_core_reset();
    register_check(channel_address(channel, OFFSET_STATUS), 32'h10, 32'hFFFF_FFFF,
                   $sformatf("channel %0d STATUS of a capture with overflow after core_rst_n in DONE", channel));

    // s_axil_aresetn clears it
    pulse_axil_reset();
    register_check(channel_address(channel, OFFSET_STATUS), 32'h00, 32'hFFFF_FFFF,
                   $sformatf("channel %0d STATUS after s_axil_aresetn", channel));
    note($sformatf("channel %0d: overflow and mask_overflow kept by core_rst_n in DONE and READBACK, cleared by a start and by s_axil_aresetn",
                   channel));
  endtask

  task test_axil_reset();
    int response;
    logic [31:0] data;
    int steps;

    u_case.load("short");
    configure_channel(1);

    // B pending at the reset
    u_master.response_delay = -1;
    register_write(channel_address(0, OFFSET_MAP_LENGTH), 32'd3, RESPONSE_OKAY, "with bready low");
    u_master.response_delay = 0;
    pulse_axil_reset();
    register_check(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the first cycle after s_axil_aresetn");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      register_check(channel_address(channel, OFFSET_MAP_LENGTH), 32'd256, 32'hFFFF_FFFF, "MAP_LENGTH after s_axil_aresetn");
      register_check(channel_address(channel, OFFSET_WINDOW_BASE), 32'd0, 32'hFFFF_FFFF, "WINDOW_BASE after s_axil_aresetn");
      register_check(channel_address(channel, OFFSET_WINDOW_LENGTH), 32'd512, 32'hFFFF_FFFF, "WINDOW_LENGTH after s_axil_aresetn");
    end

    // R pending at the reset
    u_master.response_delay = -1;
    register_read(ADDRESS_ID, data, RESPONSE_OKAY, "with rready low");
    u_master.response_delay = 0;
    pulse_axil_reset();
    register_write(channel_address(2, OFFSET_MAP_LENGTH), 32'd77, RESPONSE_OKAY, "in the first cycle after s_axil_aresetn");
    register_check(channel_address(2, OFFSET_MAP_LENGTH), 32'd77, 32'hFFFF_FFFF, "MAP_LENGTH");

    // the reset in each cycle of a write and of a read
    for (int delay = 0; delay < 4; delay++) begin
      fork
        u_master.write(channel_address(3, OFFSET_MAP_LENGTH), 32'(40 + delay), response, 4'hF, ORDER_ADDRESS_FIRST);
        begin
          h_cycles(delay);
          pulse_axil_reset();
        end
      join
      register_check(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write cut by s_axil_aresetn");
      fork
        u_master.read(channel_address(2, OFFSET_MAP_LENGTH), data, response);
        begin
          h_cycles(delay);
          pulse_axil_reset();
        end
      join
      register_write(channel_address(3, OFFSET_WINDOW_BASE), 32'(2 * delay), RESPONSE_OKAY, "after a read cut by s_axil_aresetn");
      register_check(channel_address(3, OFFSET_WINDOW_BASE), 32'(2 * delay), 32'hFFFF_FFFF, "WINDOW_BASE");
    end

    // a running capture stops and ends in DONE, and its collision flag is cleared
    configure_channel(1);
    steps = 6;
    start_and_send(4'b0010, steps);
    u_eval.write_word(3, (u_case.window_base(1) + u_case.window_length(1)) / 2 - 1, 64'hD1D1_0000_0000_0001);
    u_eval.drain();
    register_check(channel_address(1, OFFSET_STATUS), 32'h41, 32'hFFFF_FFFF, "STATUS after a write in the window");
    core_cycles(10);
    pulse_axil_reset();
    wait_state(1, STATE_DONE, 400, "after s_axil_aresetn in mid-capture", 4'b0001 << STATE_CAPTURE);
    check_counts(1, steps, (u_case.prefix_bits(1, steps, probe_bits) + 63) / 64, "after s_axil_aresetn");
    check_flags(1, 4'b0000, "after s_axil_aresetn");
    register_check(channel_address(1, OFFSET_MAP_LENGTH), 32'd256, 32'hFFFF_FFFF, "MAP_LENGTH after s_axil_aresetn");
    expect_case_vectors(1, steps);
    begin
      longint first_edge;
      longint last_edge;
      readback_check(1, steps, "after s_axil_aresetn", first_edge, last_edge);
    end
  endtask

  task test_axis_reset();
    longint first_edge;
    longint last_edge;
    bit written;

    u_case.load("basic");
    configure_channel(2);
    for (int round = 0; round < 2; round++) begin
      start_and_send(4'b0100, u_case.steps_sent);
      stop_channels(4'b0100);
      check_case_capture(2, "before the readback");
      expect_case_vectors(2, u_case.step_count(2));

      // abandon a readback, in its flow on the first round and with a beat held on the second
      u_sink.expect_readback(2, u_case.step_count(2) * beats_per_step);
      u_sink.ready_mode = (round == 0) ? READY_RANDOM : READY_LOW;
      u_sink.ready_percent = 50;
      register_write(channel_address(2, OFFSET_CONTROL), COMMAND_READBACK, RESPONSE_OKAY, "start readback");
      if (round == 0) begin
        wait_beats(50, 1000);
      end else begin
        q_cycles(12);
      end
      note($sformatf("m_axis_aresetn after %0d beats", u_sink.count()));
      pulse_axis_reset();
      u_sink.disarm();
      wait_state(2, STATE_DONE, 40, "after m_axis_aresetn", 4'b0001 << STATE_READBACK);
      register_check(ADDRESS_READBACK, 32'd0, 32'h0000_0001, "READBACK busy after m_axis_aresetn");
      check_counts(2, u_case.step_count(2), u_case.word_count(2), "after m_axis_aresetn");

      // a new readback sends the whole capture
      u_sink.ready_mode = READY_HIGH;
      readback_check(2, u_case.step_count(2), "after m_axis_aresetn", first_edge, last_edge);
    end

    // a start readback while m_axis_aresetn is asserted gets its bvalid after the release
    start_and_send(4'b0100, u_case.steps_sent);
    stop_channels(4'b0100);
    check_case_capture(2, "before a readback in m_axis_aresetn");
    q_cycles(1);
    m_axis_aresetn_set = 1'b0;
    q_cycles(2);
    u_sink.ready_mode = READY_HIGH;
    u_sink.expect_readback(2, u_case.step_count(2) * beats_per_step);
    written = 1'b0;
    fork
      begin
        register_write(channel_address(2, OFFSET_CONTROL), COMMAND_READBACK, RESPONSE_OKAY, "start readback in m_axis_aresetn");
        written = 1'b1;
      end
      begin
        q_cycles(20);
        if (written) begin
          fail("bvalid of a start readback came while m_axis_aresetn was asserted");
        end
        m_axis_aresetn_set = 1'b1;
        note("m_axis_aresetn released 20 clk_q cycles after a start readback");
      end
    join
    wait_beats(u_case.step_count(2) * beats_per_step, 2000);
    q_cycles(24);
    check_beats(2, u_case.step_count(2) * beats_per_step, "started in m_axis_aresetn");
    wait_readback_idle(2, "started in m_axis_aresetn");
    u_sink.disarm();
  endtask

  // random state before a block reset
  bit activity_on = 1'b0;
  bit activity_running = 1'b0;

  task random_activity();
    int channel;
    int response;
    logic [31:0] data;

    activity_running = 1'b1;
    channel = $urandom_range(CHANNELS - 1, 0);
    u_master.write(channel_address(channel, OFFSET_WINDOW_BASE), 32'(u_case.window_base(channel)), response);
    u_master.write(channel_address(channel, OFFSET_WINDOW_LENGTH), 32'(u_case.window_length(channel)), response);
    u_master.write(channel_address(channel, OFFSET_CONTROL), COMMAND_START, response);
    u_sink.ready_mode = READY_RANDOM;
    u_sink.expect_readback(channel, -1);
    while (activity_on) begin
      case ($urandom_range(4, 0))
        0: send_random_steps(4'b0001 << channel, $urandom_range(12, 1));
        1: u_master.read(channel_address(channel, OFFSET_STATUS), data, response);
        2: u_master.write(channel_address(channel, OFFSET_CONTROL), COMMAND_STOP, response);
        3: u_master.write(channel_address(channel, OFFSET_CONTROL), COMMAND_READBACK, response);
        default: core_cycles($urandom_range(12, 1));
      endcase
    end
    idle_results();
    activity_running = 1'b0;
  endtask

  task test_block_reset();
    int cycles;
    longint start;
    logic [31:0] status;

    u_case.load("short");
    scratch_outside_windows();
    for (int offset = 0; offset < 4; offset++) begin
      cycles = $urandom_range(400, 40);
      note($sformatf("block reset %0d: random traffic for %0d cycles", offset, cycles));
      activity_on = 1'b1;
      u_eval.traffic_mode = TRAFFIC_RANDOM;
      fork
        random_activity();
      join_none
      core_cycles(cycles);

      // Assert the host resets after a clk_q edge, since they change only after edges of their own clocks,
      // then rst_n and core_rst_n up to three clk_core cycles later.
      @(posedge clk_q);
      #(DRIVE_DELAY);
      s_axil_aresetn_set = 1'b0;
      m_axis_aresetn_set = 1'b0;
      activity_on = 1'b0;
      if (offset > 0) core_cycles(offset);
      assert_all_resets();
      u_eval.traffic_mode = TRAFFIC_OFF;
      core_cycles(RESET_CORE_CYCLES);
      if (activity_running) begin
        fail("the random traffic did not end within the block reset");
      end
      // Release rst_n and core_rst_n, with accesses in the first cycle after the release, then the host resets
      // up to three clk_core cycles later.
      rst_n_set = 1'b1;
      core_rst_n_set = 1'b1;
      u_eval.forget_all();
      start = u_eval.edges;
      queue_access(1'b1, offset, 200, {32'hB10C_0000, 32'(offset)}, start + 2);
      queue_access(1'b0, offset, 200, 64'd0, start + 3);
      if (offset < 3) core_cycles(3 - offset);
      s_axil_aresetn_set = 1'b1;
      m_axis_aresetn_set = 1'b1;
      u_sink.disarm();
      note($sformatf("block reset %0d: host resets asserted %0d clk_core cycles before rst_n and released %0d after it",
                     offset, offset, 3 - offset));
      register_check(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the block reset");
      idle_results();
      u_sink.clear();
      u_eval.drain();

      // reset values
      register_check(ADDRESS_READBACK, 32'd0, 32'hFFFF_FFFF, "READBACK after the block reset");
      for (int channel = 0; channel < CHANNELS; channel++) begin
        read_status(channel, status);
        if (status !== 32'd0) begin
          fail($sformatf("channel %0d: STATUS %h after the block reset", channel, status));
        end
        register_check(channel_address(channel, OFFSET_MAP_LENGTH), 32'd256, 32'hFFFF_FFFF, "MAP_LENGTH after the block reset");
        register_check(channel_address(channel, OFFSET_WINDOW_BASE), 32'd0, 32'hFFFF_FFFF, "WINDOW_BASE after the block reset");
        register_check(channel_address(channel, OFFSET_WINDOW_LENGTH), 32'd512, 32'hFFFF_FFFF, "WINDOW_LENGTH after the block reset");
      end

      // a capture and its readback on the phase taken from rst_n
      configure_channel(offset);
      start_and_send(4'b0001 << offset, u_case.steps_sent);
      stop_channels(4'b0001 << offset);
      check_case_capture(offset, "after the block reset");
      u_sink.ready_mode = READY_HIGH;
      readback_case(offset, "after the block reset");
    end
  endtask
