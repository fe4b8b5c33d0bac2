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

  // Place the bvalid of a start capture at edge E + offset of a core_rst_n pulse, and check the state that
  // follows. The register port does not see core_rst_n, so a start that reaches the partition before its
  // reset has ended is lost with OKAY. The write is issued on a clk_h edge, as in start_latency, and the
  // pulse is moved by one clk_core cycle to reach the other phase of E.
  task start_around_release(input int channel, input int latency, input int offset, input int expected);
    int response;
    int early;
    int wait_cycles;
    logic [31:0] status;
    longint base;

    early = ((latency - RESET_CORE_CYCLES - 1 - offset) % 2 + 2) % 2;
    wait_cycles = offset + RESET_CORE_CYCLES + 1 + early - latency;
    while (wait_cycles < 0) begin
      early += 2;
      wait_cycles += 2;
    end
    h_cycles(1);
    base = u_clock.edges;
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
    expect_response(response, RESPONSE_OKAY, $sformatf("start capture with bvalid at E + %0d", offset));
    if (axil_bvalid_edge - core_release_edge != offset) begin
      fail($sformatf("channel %0d: bvalid of the start launched at E + %0d, the bench aimed at E + %0d", channel,
                     axil_bvalid_edge - core_release_edge, offset));
    end
    core_cycles(20);
    read_status(channel, status);
    if (int'(status[1:0]) != expected) begin
      fail($sformatf("channel %0d: state %s after a start with bvalid at E + %0d (E at edge %0d), expected %s", channel,
                     state_name(int'(status[1:0])), offset, core_release_edge, state_name(expected)));
    end
    if (status[1:0] == 2'(STATE_CAPTURE)) begin
      register_write(channel_address(channel, OFFSET_CONTROL), COMMAND_STOP, RESPONSE_OKAY, "stop capture");
      wait_state(channel, STATE_DONE, 100, "after a start beside core_rst_n", 4'b0001 << STATE_CAPTURE);
    end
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

    // start captures with bvalid inside the pulse, and at the last edge that loses them and the first that does not
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int latency;
      start_latency(channel, latency);
      start_around_release(channel, latency, -2, STATE_IDLE);
      start_around_release(channel, latency, START_LOST_AFTER_RELEASE, STATE_IDLE);
      start_around_release(channel, latency, START_LOST_AFTER_RELEASE + 1, STATE_CAPTURE);
    end
    note($sformatf("start captures checked on every channel with bvalid at E - 2 and E + %0d (lost) and E + %0d (taken)",
                   START_LOST_AFTER_RELEASE, START_LOST_AFTER_RELEASE + 1));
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
