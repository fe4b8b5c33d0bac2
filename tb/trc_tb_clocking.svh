// Clocking test: clocking

  // Send steps on one channel, one a cycle, that change every probed byte, so each record is 9P/8 bits.
  task send_changing_steps(input int channel, input int count, input int seed);
    logic [127:0] data;
    for (int step = 0; step < count; step++) begin
      data = {$urandom(), $urandom(), 64'd0};
      for (int index = 0; index < 9; index++) begin
        data[8 * index +: 8] = 8'(17 * (step + 1) + 3 * seed + index) | 8'h01;
        if (step > 0 && data[8 * index +: 8] == expected_vectors[step - 1][8 * index +: 8]) begin
          data[8 * index +: 8] = ~data[8 * index +: 8];
        end
      end
      res_valid_set[channel] = 1'b1;
      res_data_set[channel] = data;
      expected_vectors[step] = data[71:0] & probe_mask(probe_bits);
      core_cycles(1);
    end
    idle_results();
  endtask

  // Start a readback at every clk_h edge around the end of a capture. The capture ends on a full window of
  // two words, so its end follows the steps and not the control bus. Four step phases against clk_q and three
  // phases of the back-to-back start writes cover every clk_h edge at every clk_q phase. The first start
  // that is not refused must start the readback.
  task readback_start_sweep(input int channel);
    int record;
    int steps;
    int words;
    int beats;
    int refused;
    int response;
    logic [31:0] status;

    record = probe_bits / 8 + probe_bits;
    steps = 128 / record;
    words = (steps * record + 63) / 64;
    beats = steps * beats_per_step;
    register_write(channel_address(channel, OFFSET_MAP_LENGTH), 32'd1);
    register_write(channel_address(channel, OFFSET_WINDOW_BASE), 32'(100 + 2 * channel));
    register_write(channel_address(channel, OFFSET_WINDOW_LENGTH), 32'd2);
    write_entry(channel, 0, (128'd1 << probe_bits) - 128'd1);
    u_sink.ready_mode = READY_HIGH;

    for (int phase = 0; phase < 4; phase++) begin
      for (int offset = 0; offset < 3; offset++) begin
        register_write(channel_address(channel, OFFSET_CONTROL), COMMAND_START, RESPONSE_OKAY, "start capture");
        if (phase > 0) core_cycles(phase);
        send_changing_steps(channel, steps + 2, 4 * phase + offset);
        u_sink.expect_readback(channel, beats);
        h_cycles(1 + offset);

        // start writes back to back until one is taken
        refused = 0;
        response = RESPONSE_SLVERR;
        while (response == RESPONSE_SLVERR && refused < 40) begin
          u_master.write(channel_address(channel, OFFSET_CONTROL), COMMAND_READBACK, response);
          if (response == RESPONSE_SLVERR) refused++;
        end
        if (response != RESPONSE_OKAY) begin
          fail($sformatf("channel %0d: start readback %s after %0d refusals", channel, response_name(response), refused));
        end
        if (refused == 0) begin
          fail($sformatf("channel %0d phase %0d offset %0d: the first start readback was taken, so the sweep missed the capture's end",
                         channel, phase, offset));
        end

        // the readback runs and sends the captured steps
        read_status(channel, status);
        if (status !== 32'(STATE_READBACK)) begin
          fail($sformatf("channel %0d phase %0d offset %0d: STATUS %h after a start readback taken at the end of the capture, expected READBACK",
                         channel, phase, offset, status));
        end
        check_counts(channel, steps, words, "in a readback started at the end of the capture");
        wait_beats(beats, 12 * beats + 100);
        q_cycles(8);
        check_beats(channel, beats, $sformatf("started at the end of the capture (phase %0d, offset %0d)", phase, offset));
        wait_readback_idle(channel, "started at the end of the capture");
        u_sink.disarm();
      end
    end
    note($sformatf("channel %0d: readback starts swept over the end of 12 captures", channel));
  endtask

  // Hold test_mode at 1 with scan_clk low for 16 clk_core cycles, which stops every clock of the block, and
  // present evaluation requests meanwhile. None is served. Sixteen cycles keep the divider phase.
  task scan_hold();
    logic [63:0] data;
    logic [63:0] value [BANKS];
    logic [31:0] pins;
    bit answered;
    longint start;

    for (int bank = 0; bank < BANKS; bank++) begin
      u_eval.set_scratch(bank, 240, 255, 1'b1);
      value[bank] = {32'h5CA4_0000 + 32'(bank), $urandom()};
      u_eval.write_word(bank, 240 + bank, value[bank]);
    end
    u_eval.drain();
    core_cycles(6);

    test_mode_set = 1'b1;
    start = u_eval.edges;
    for (int bank = 0; bank < BANKS; bank++) begin
      queue_access(1'b1, bank, 240 + bank, ~value[bank], start + 1);
    end
    for (int bank = 0; bank < BANKS - 2; bank++) begin
      queue_access(1'b0, bank, 240 + bank, 64'd0, start + 1);
    end
    pins = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, m_axis_tvalid, 26'd0};
    for (int cycle = 0; cycle < 16; cycle++) begin
      core_cycles(1);
      if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, m_axis_tvalid, 26'd0} !== pins) begin
        fail("AXI4-Lite or AXI4-Stream handshake outputs changed while test_mode held the clock");
      end
    end
    test_mode_set = 1'b0;
    note("test_mode held at 1 with scan_clk low for 16 clk_core cycles, with 14 evaluation requests");

    // the writes were not done, and the port serves again
    for (int bank = 0; bank < BANKS; bank++) begin
      u_eval.read_word(bank, 240 + bank, data, answered);
      if (!answered || data !== value[bank]) begin
        fail($sformatf("bank %0d address %0d reads %h after the clock was held, expected %h", bank, 240 + bank, data, value[bank]));
      end
    end
    register_check(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the clock was held");
  endtask

  task test_clocking();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      readback_start_sweep(channel);
    end
    scan_hold();

    // a capture and its readback on the kept phase
    u_case.load("short");
    configure_channel(1);
    start_and_send(4'b0010, u_case.steps_sent);
    stop_channels(4'b0010);
    check_case_capture(1, "after the clock was held");
    readback_case(1, "after the clock was held");
  endtask
