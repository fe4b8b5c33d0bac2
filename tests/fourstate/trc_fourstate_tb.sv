// Four-state reset and divider phase testbench

`timescale 1ps/1ps

module trc_fourstate_tb;
  import trc_pkg::*;

  localparam int CORE_RESET_EDGES = 16;
  localparam int HOST_RESET_EDGES = 4;
  localparam int STREAM_RESET_EDGES = 4;
  localparam int DIVIDERS = 5;
  localparam int MESSAGE_LIMIT = 20;

  // clocks and pins
  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [14:0] scan_in = '0;
  wire [14:0] scan_out;

  logic [RESULT_BITS-1:0] res_data [CHANNELS];
  logic [CHANNELS-1:0] res_valid = '0;

  logic eval_req_valid = 1'b0;
  logic eval_req_write = 1'b0;
  logic [10:0] eval_req_addr = '0;
  logic [WORD_BITS-1:0] eval_req_wdata = '0;
  wire eval_rsp_valid;
  wire [WORD_BITS-1:0] eval_rsp_rdata;

  logic [15:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [15:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  logic s_axil_aresetn = 1'b0;

  wire [WORD_BITS-1:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  wire m_axis_tlast;
  wire [1:0] m_axis_tuser;
  logic m_axis_aresetn = 1'b0;

  initial begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      res_data[channel] = '0;
    end
  end

  // run the core clock at 941 ps
  always begin
    #470 clk_core = 1'b1;
    #471 clk_core = 1'b0;
  end

  trc_top dut (
    .clk_core(clk_core),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .res0_data(res_data[0]),
    .res0_valid(res_valid[0]),
    .res1_data(res_data[1]),
    .res1_valid(res_valid[1]),
    .res2_data(res_data[2]),
    .res2_valid(res_valid[2]),
    .res3_data(res_data[3]),
    .res3_valid(res_valid[3]),
    .eval_req_valid(eval_req_valid),
    .eval_req_write(eval_req_write),
    .eval_req_addr(eval_req_addr),
    .eval_req_wdata(eval_req_wdata),
    .eval_rsp_valid(eval_rsp_valid),
    .eval_rsp_rdata(eval_rsp_rdata),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_aresetn(s_axil_aresetn),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_aresetn(m_axis_aresetn)
  );

  // divided clocks, top divider first, then u_ch0 to u_ch3
  wire [DIVIDERS-1:0] divided_h;
  wire [DIVIDERS-1:0] divided_q;
  string divider_name [DIVIDERS];

  assign divided_h[0] = dut.u_divider.clk_h;
  assign divided_h[1] = dut.u_ch0.u_divider.clk_h;
  assign divided_h[2] = dut.u_ch1.u_divider.clk_h;
  assign divided_h[3] = dut.u_ch2.u_divider.clk_h;
  assign divided_h[4] = dut.u_ch3.u_divider.clk_h;
  assign divided_q[0] = dut.u_divider.clk_q;
  assign divided_q[1] = dut.u_ch0.u_divider.clk_q;
  assign divided_q[2] = dut.u_ch1.u_divider.clk_q;
  assign divided_q[3] = dut.u_ch2.u_divider.clk_q;
  assign divided_q[4] = dut.u_ch3.u_divider.clk_q;

  initial begin
    divider_name[0] = "dut.u_divider";
    divider_name[1] = "dut.u_ch0.u_divider";
    divider_name[2] = "dut.u_ch1.u_divider";
    divider_name[3] = "dut.u_ch2.u_divider";
    divider_name[4] = "dut.u_ch3.u_divider";
  end

  // record the time of every rise
  time rise_h [DIVIDERS];
  time rise_q [DIVIDERS];

  for (genvar divider = 0; divider < DIVIDERS; divider++) begin : gen_rise
    initial begin
      rise_h[divider] = -1;
      rise_q[divider] = -1;
    end

    always @(posedge divided_h[divider]) begin
      rise_h[divider] = $time;
    end

    always @(posedge divided_q[divider]) begin
      rise_q[divider] = $time;
    end
  end

  // run selection
  localparam int RUN_BLOCK = 0;
  localparam int RUN_CORE = 1;
  localparam int RUN_HOST = 2;
  localparam int RUN_STREAM = 3;

  string reset_case;
  int run_kind = RUN_BLOCK;
  int run_edges;

  initial begin
    if (!$value$plusargs("reset=%s", reset_case)) begin
      reset_case = "block";
    end
    if (reset_case == "block") begin
      run_kind = RUN_BLOCK;
    end else if (reset_case == "core") begin
      run_kind = RUN_CORE;
    end else if (reset_case == "host") begin
      run_kind = RUN_HOST;
    end else if (reset_case == "stream") begin
      run_kind = RUN_STREAM;
    end else begin
      $display("ERROR unknown reset case %s", reset_case);
      $display("RESULT FAIL %s", reset_case);
      $finish;
    end
    if (!$value$plusargs("edges=%d", run_edges)) begin
      run_edges = 400;
    end
  end

  // bench state
  int error_count = 0;
  int message_count = 0;
  int edge_count = 0;
  time edge_time;
  int rst_low_run = 0;
  int phase_index = 0;
  logic phase_valid = 1'b0;
  int releases = 0;
  int phase_checks = 0;
  int rise_checks = 0;
  int reset_rate_edges = 0;
  int output_checks = 0;
  int first_known_edge = -1;
  logic output_check_on = 1'b0;
  logic gate_open_check = 1'b0;
  logic gate_known_check = 1'b0;
  int domain_low_edges = 0;

  task automatic report_error(input string text);
    error_count++;
    message_count++;
    if (message_count <= MESSAGE_LIMIT) begin
      $display("%0t ps ERROR %s", $time, text);
    end
  endtask

  // host clocks as the register master and the stream sink derive them
  function automatic logic host_h_edge();
    if (rst_low_run >= 3) begin
      return 1'b1;
    end
    if (!phase_valid) begin
      return 1'b0;
    end
    return phase_index < 2 || phase_index % 2 == 0;
  endfunction

  function automatic logic host_q_edge();
    if (rst_low_run >= 3) begin
      return 1'b1;
    end
    if (!phase_valid) begin
      return 1'b0;
    end
    return phase_index < 2 || phase_index % 4 == 2;
  endfunction

  // control outputs, grouped by the reset that clears them
  localparam int TOP_CORE = 0;
  localparam int TOP_HOST = 1;
  localparam int TOP_STREAM = 2;
  localparam int TOP_SCAN = 3;
  localparam int PART_CORE = 4;
  localparam int PART_FLAGS = 5;
  localparam int GROUPS = 6;

  logic [GROUPS-1:0] checked_groups;
  logic [GROUPS-1:0] unknown_groups;
  int first_unknown_edge [GROUPS];
  string first_unknown_name [GROUPS];

  initial begin
    for (int group = 0; group < GROUPS; group++) begin
      first_unknown_edge[group] = -1;
      first_unknown_name[group] = "";
    end
    unknown_groups = '0;
  end

  function automatic string group_name(input int group);
    case (group)
      TOP_CORE: return "trc_top core outputs (eval_rsp_valid)";
      TOP_HOST: return "trc_top AXI4-Lite outputs";
      TOP_STREAM: return "trc_top AXI4-Stream outputs";
      TOP_SCAN: return "trc_top scan_out";
      PART_CORE: return "partition core outputs (ctl_state, desc_valid, cap_valid0/1, map_read)";
      default: return "partition flags (ctl_overflow, ctl_mask_overflow)";
    endcase
  endfunction

  // Return the first unknown control output of a group, or an empty string.
  function automatic string unknown_output(input int group);
    case (group)
      TOP_CORE: begin
        if ($isunknown(eval_rsp_valid)) return "eval_rsp_valid";
      end
      TOP_HOST: begin
        if ($isunknown(s_axil_awready)) return "s_axil_awready";
        if ($isunknown(s_axil_wready)) return "s_axil_wready";
        if ($isunknown(s_axil_bvalid)) return "s_axil_bvalid";
        if ($isunknown(s_axil_bresp)) return "s_axil_bresp";
        if ($isunknown(s_axil_arready)) return "s_axil_arready";
        if ($isunknown(s_axil_rvalid)) return "s_axil_rvalid";
        if ($isunknown(s_axil_rresp)) return "s_axil_rresp";
      end
      TOP_STREAM: begin
        if ($isunknown(m_axis_tvalid)) return "m_axis_tvalid";
        if ($isunknown(m_axis_tlast)) return "m_axis_tlast";
        if ($isunknown(m_axis_tuser)) return "m_axis_tuser";
      end
      TOP_SCAN: begin
        if ($isunknown(scan_out)) return "scan_out";
      end
      PART_CORE: begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          if ($isunknown(dut.ctl_state[channel])) return $sformatf("u_ch%0d.ctl_state", channel);
          if ($isunknown(dut.desc_valid[channel])) return $sformatf("u_ch%0d.desc_valid", channel);
          if ($isunknown(dut.cap_valid[2 * channel])) return $sformatf("u_ch%0d.cap_valid0", channel);
          if ($isunknown(dut.cap_valid[2 * channel + 1])) return $sformatf("u_ch%0d.cap_valid1", channel);
          if ($isunknown(dut.map_read[channel])) return $sformatf("u_ch%0d.map_read", channel);
        end
      end
      default: begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          if ($isunknown(dut.ctl_overflow[channel])) return $sformatf("u_ch%0d.ctl_overflow", channel);
          if ($isunknown(dut.ctl_mask_overflow[channel])) return $sformatf("u_ch%0d.ctl_mask_overflow", channel);
        end
      end
    endcase
    return "";
  endfunction

  initial begin
    #1;
    case (run_kind)
      RUN_BLOCK: checked_groups = '1;
      RUN_CORE: checked_groups = (1 << TOP_CORE) | (1 << PART_CORE) | (1 << PART_FLAGS);
      RUN_HOST: checked_groups = (1 << TOP_HOST) | (1 << PART_FLAGS);
      default: checked_groups = (1 << TOP_STREAM);
    endcase
  end

  // sample the pins at every clk_core edge, then check the divided clocks
  always @(posedge clk_core) begin
    string name;
    logic expect_h;
    logic expect_q;
    logic rose_h;
    logic rose_q;
    string where;
    logic domain_edge;
    logic domain_reset;
    logic checked_known;

    edge_count++;
    edge_time = $time;

    // count the reset samples and the edges from the last release
    if (rst_n === 1'b0) begin
      rst_low_run++;
      if (phase_valid) begin
        phase_index++;
      end
    end else if (rst_low_run > 0) begin
      if (rst_low_run >= 3) begin
        phase_index = 0;
        phase_valid = 1'b1;
        releases++;
        $display("%0t ps rst_n release %0d: edge 0 after %0d low samples", $time, releases, rst_low_run);
      end
      rst_low_run = 0;
    end else if (phase_valid) begin
      phase_index++;
    end

    // count the samples of the reset under test in its own clock
    case (run_kind)
      RUN_BLOCK: begin
        domain_edge = 1'b1;
        domain_reset = rst_n;
      end
      RUN_CORE: begin
        domain_edge = 1'b1;
        domain_reset = core_rst_n;
      end
      RUN_HOST: begin
        domain_edge = host_h_edge();
        domain_reset = s_axil_aresetn;
      end
      default: begin
        domain_edge = host_q_edge();
        domain_reset = m_axis_aresetn;
      end
    endcase
    if (domain_edge && domain_reset === 1'b0) begin
      domain_low_edges++;
    end else if (domain_edge) begin
      domain_low_edges = 0;
    end

    // check the control outputs at this edge
    checked_known = 1'b1;
    for (int group = 0; group < GROUPS; group++) begin
      name = unknown_output(group);
      if (name != "") begin
        checked_known &= !checked_groups[group];
        if (output_check_on && !unknown_groups[group]) begin
          unknown_groups[group] = 1'b1;
          first_unknown_edge[group] = edge_count;
          first_unknown_name[group] = name;
        end
        if (output_check_on && checked_groups[group]) begin
          report_error($sformatf("%s is unknown at clk_core edge %0d (edge %0d from the last rst_n release)",
            name, edge_count, phase_index));
        end
      end
      if (output_check_on && checked_groups[group]) begin
        output_checks++;
      end
    end
    if (checked_known && first_known_edge < 0 && domain_low_edges > 0) begin
      first_known_edge = domain_low_edges;
    end

    // wait for the gates to settle, then compare every divided clock
    #1;

    // take the phase from the first rise of the top's clk_q when rst_n never falls
    if (!phase_valid && rst_low_run == 0 && edge_count > 4 && !$isunknown(divided_h) && !$isunknown(divided_q)
        && rise_q[0] == edge_time && divided_q[0] === 1'b1) begin
      phase_valid = 1'b1;
      phase_index = 2;
      $display("%0t ps divided clocks running without rst_n, phase taken at clk_core edge %0d", $time, edge_count);
    end

    if (rst_low_run >= 3 || phase_valid) begin
      if (rst_low_run >= 3 || phase_index < 2) begin
        expect_h = 1'b1;
        expect_q = 1'b1;
        reset_rate_edges++;
      end else begin
        expect_h = phase_index % 2 == 0;
        expect_q = phase_index % 4 == 2;
      end
      if (rst_low_run > 0) begin
        where = $sformatf("at the edge where rst_n has been sampled low %0d times", rst_low_run);
      end else begin
        where = $sformatf("at edge %0d from the rst_n release", phase_index);
      end
      for (int divider = 0; divider < DIVIDERS; divider++) begin
        rose_h = rise_h[divider] == edge_time && divided_h[divider] === 1'b1;
        rose_q = rise_q[divider] == edge_time && divided_q[divider] === 1'b1;
        if (rose_h !== expect_h || (!expect_h && divided_h[divider] !== 1'b0)) begin
          report_error($sformatf("%s.clk_h is %b %s, expected %s", divider_name[divider], divided_h[divider],
            where, expect_h ? "to rise" : "no rise"));
        end
        if (rose_q !== expect_q || (!expect_q && divided_q[divider] !== 1'b0)) begin
          report_error($sformatf("%s.clk_q is %b %s, expected %s", divider_name[divider], divided_q[divider],
            where, expect_q ? "to rise" : "no rise"));
        end
        rise_checks += int'(expect_h) + int'(expect_q);
        phase_checks += 2;
      end
    end
  end

  // report progress and the evaluation responses
  always @(posedge clk_core) begin
    if (eval_rsp_valid === 1'b1) begin
      $display("%0t ps evaluation read response at edge %0d from the rst_n release", $time, phase_index);
    end
    #2;
    if (edge_count % 200 == 0) begin
      $display("%0t ps clk_core edge %0d: %0d divider checks, %0d output checks, %0d errors", $time, edge_count,
        phase_checks, output_checks, error_count);
    end
  end

  // every divided clock is low in the low phase
  always @(negedge clk_core) begin
    #1;
    if ((rst_low_run >= 3 || phase_valid) && {divided_h, divided_q} !== '0) begin
      report_error($sformatf("divided clocks h=%b q=%b in the low phase at edge %0d", divided_h, divided_q,
        phase_index));
    end
  end

  // clock gates behind the domain resets
  localparam int BANK_GATES = 2 * CHANNELS * HOLD_DEPTH;
  localparam int LANE_GATES = CHANNELS * 2 * LANE_DEPTH;
  localparam int SLOT_GATES = 8;

  logic core_gate_open_check;
  logic stream_gate_open_check;
  wire [BANK_GATES-1:0] bank_open;
  wire [BANK_GATES-1:0] bank_miss;
  wire [LANE_GATES-1:0] lane_open;
  wire [LANE_GATES-1:0] lane_miss;
  wire [SLOT_GATES-1:0] slot_open;
  wire [SLOT_GATES-1:0] slot_miss;

  logic core_gates_in_reset = 1'b0;
  logic stream_gates_in_reset = 1'b0;

  initial begin
    #1;
    core_gates_in_reset = run_kind == RUN_BLOCK || run_kind == RUN_CORE;
    stream_gates_in_reset = run_kind == RUN_BLOCK || run_kind == RUN_STREAM;
  end

  assign core_gate_open_check = gate_open_check && core_gates_in_reset;
  assign stream_gate_open_check = gate_open_check && stream_gates_in_reset;

  for (genvar bank = 0; bank < 2 * CHANNELS; bank++) begin : gen_bank_probe
    for (genvar entry = 0; entry < HOLD_DEPTH; entry++) begin : gen_entry
      trc_fourstate_gate_probe #(
        .KIND(0),
        .FIRST(bank),
        .SECOND(entry)
      ) u_probe (
        .clk(clk_core),
        .reset_n(dut.gen_bank[bank].u_bank.gen_hold[entry].u_gate.reset_n),
        .clk_gated(dut.gen_bank[bank].u_bank.gen_hold[entry].u_gate.clk_gated),
        .check_open(core_gate_open_check),
        .check_known(gate_known_check),
        .opened(bank_open[bank * HOLD_DEPTH + entry]),
        .failed(bank_miss[bank * HOLD_DEPTH + entry])
      );
    end
  end

  for (genvar entry = 0; entry < LANE_DEPTH; entry++) begin : gen_lane_probe
    trc_fourstate_gate_probe #(
      .KIND(1),
      .FIRST(0),
      .SECOND(0),
      .THIRD(entry)
    ) u_ch0_lane0 (
      .clk(clk_core),
      .reset_n(dut.u_ch0.u_write_fifo.u_lane0.g_entry[entry].u_gate.reset_n),
      .clk_gated(dut.u_ch0.u_write_fifo.u_lane0.g_entry[entry].u_gate.clk_gated),
      .check_open(core_gate_open_check),
      .check_known(gate_known_check),
      .opened(lane_open[0 * LANE_DEPTH + entry]),
      .failed(lane_miss[0 * LANE_DEPTH + entry])
    );
    trc_fourstate_gate_probe #(
      .KIND(1),
      .FIRST(0),
      .SECOND(1),
      .THIRD(entry)
    ) u_ch0_lane1 (
      .clk(clk_core),
      .reset_n(dut.u_ch0.u_write_fifo.u_lane1.g_entry[entry].u_gate.reset_n),
      .clk_gated(dut.u_ch0.u_write_fifo.u_lane1.g_entry[entry].u_gate.clk_gated),
      .check_open(core_gate_open_check),
      .check_known(gate_known_check),
      .opened(lane_open[1 * LANE_DEPTH + entry]),
      .failed(lane_miss[1 * LANE_DEPTH + entry])
    );
    trc_fourstate_gate_probe #(
      .KIND(1),
      .FIRST(1),
      .SECOND(0),
      .THIRD(entry)
    ) u_ch1_lane0 (
      .clk(clk_core),
      .reset_n(dut.u_ch1.u_write_fifo.u_lane0.g_entry[entry].u_gate.reset_n),
      .clk_gated(dut.u_ch1.u_write_fifo.u_lane0.g_entry[entry].u_gate.clk_gated),
      .check_open(core_gate_open_check),
      .check_known(gate_known_check),
      .opened(lane_open[2 * LANE_DEPTH + entry]),
      .failed(lane_miss[2 * LANE_DEPTH + entry])
    );
    trc_fourstate_gate_probe #(
      .KIND(1),
      .FIRST(1),
      .SECOND(1),
      .THIRD(entry)
    ) u_ch1_lane1 (
      .clk(clk_core),
      .reset_n(dut.u_ch1.u_write_fifo.u_lane1.g_entry[entry].u_gate.reset_n),
      .clk_gated(dut.u_ch1.u_write_fifo.u_lane1.g_entry[entry].u_gate.clk_gated),
      .check_open(core_gate_open_check),
      .check_known(gate_known_check),
      .opened(lane_open[3 * LANE_DEPTH + entry]),
      .failed(lane_miss[3 * LANE_DEPTH + entry])
    );
    trc_fourstate_gate_probe #(
      .KIND(1),
      .FIRST(2),
      .SECOND(0),
      .THIRD(entry)
    ) u_ch2_lane0 (
      .clk(clk_core),
      .reset_n(dut.u_ch2.u_write_fifo.u_lane0.g_entry[entry].u_gate.reset_n),
      .clk_gated(dut.u_ch2.u_write_fifo.u_lane0.g_entry[entry].u_gate.clk_gated),
      .check_open(core_gate_open_check),
      .check_known(gate_known_check),
      .opened(lane_open[4 * LANE_DEPTH + entry]),
      .failed(lane_miss[4 * LANE_DEPTH + entry])
    );
    trc_fourstate_gate_probe #(
      .KIND(1),
      .FIRST(2),
      .SECOND(1),
      .THIRD(entry)
    ) u_ch2_lane1 (
      .clk(clk_core),
      .reset_n(dut.u_ch2.u_write_fifo.u_lane1.g_entry[entry].u_gate.reset_n),
      .clk_gated(dut.u_ch2.u_write_fifo.u_lane1.g_entry[entry].u_gate.clk_gated),
      .check_open(core_gate_open_check),
      .check_known(gate_known_check),
      .opened(lane_open[5 * LANE_DEPTH + entry]),
      .failed(lane_miss[5 * LANE_DEPTH + entry])
    );
    trc_fourstate_gate_probe #(
      .KIND(1),
      .FIRST(3),
      .SECOND(0),
      .THIRD(entry)
    ) u_ch3_lane0 (
      .clk(clk_core),
      .reset_n(dut.u_ch3.u_write_fifo.u_lane0.g_entry[entry].u_gate.reset_n),
      .clk_gated(dut.u_ch3.u_write_fifo.u_lane0.g_entry[entry].u_gate.clk_gated),
      .check_open(core_gate_open_check),
      .check_known(gate_known_check),
      .opened(lane_open[6 * LANE_DEPTH + entry]),
      .failed(lane_miss[6 * LANE_DEPTH + entry])
    );
    trc_fourstate_gate_probe #(
      .KIND(1),
      .FIRST(3),
      .SECOND(1),
      .THIRD(entry)
    ) u_ch3_lane1 (
      .clk(clk_core),
      .reset_n(dut.u_ch3.u_write_fifo.u_lane1.g_entry[entry].u_gate.reset_n),
      .clk_gated(dut.u_ch3.u_write_fifo.u_lane1.g_entry[entry].u_gate.clk_gated),
      .check_open(core_gate_open_check),
      .check_known(gate_known_check),
      .opened(lane_open[7 * LANE_DEPTH + entry]),
      .failed(lane_miss[7 * LANE_DEPTH + entry])
    );
  end

  for (genvar slot = 0; slot < SLOT_GATES; slot++) begin : gen_slot_probe
    trc_fourstate_gate_probe #(
      .KIND(2),
      .FIRST(slot)
    ) u_probe (
      .clk(clk_core),
      .reset_n(dut.u_readback_reader.gen_slot[slot].u_gate.reset_n),
      .clk_gated(dut.u_readback_reader.gen_slot[slot].u_gate.clk_gated),
      .check_open(stream_gate_open_check),
      .check_known(gate_known_check),
      .opened(slot_open[slot]),
      .failed(slot_miss[slot])
    );
  end

  // register master on the bench's own clk_h
  logic sampled_awready;
  logic sampled_wready;
  logic sampled_bvalid;
  logic [1:0] sampled_bresp;
  logic sampled_arready;
  logic sampled_rvalid;
  logic [1:0] sampled_rresp;
  logic [31:0] sampled_rdata;

  // wait for the next host clk_h edge and keep the port as that edge sampled it
  task automatic wait_host_edge();
    do begin
      @(posedge clk_core);
      sampled_awready = s_axil_awready;
      sampled_wready = s_axil_wready;
      sampled_bvalid = s_axil_bvalid;
      sampled_bresp = s_axil_bresp;
      sampled_arready = s_axil_arready;
      sampled_rvalid = s_axil_rvalid;
      sampled_rresp = s_axil_rresp;
      sampled_rdata = s_axil_rdata;
      #1;
    end while (!host_h_edge());
  endtask

  task automatic wait_core_edges(input int count);
    repeat (count) begin
      @(posedge clk_core);
    end
    #100;
  endtask

  task automatic host_write(input logic [15:0] address, input logic [31:0] data);
    int edges;
    wait_host_edge();
    #100;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_wvalid = 1'b1;
    edges = 0;
    while ((s_axil_awvalid || s_axil_wvalid) && edges < 20) begin
      wait_host_edge();
      edges++;
      #100;
      if (sampled_awready === 1'b1) begin
        s_axil_awvalid = 1'b0;
      end
      if (sampled_wready === 1'b1) begin
        s_axil_wvalid = 1'b0;
      end
    end
    while (sampled_bvalid !== 1'b1 && edges < 40) begin
      wait_host_edge();
      edges++;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (edges >= 40) begin
      report_error($sformatf("AXI4-Lite write to 0x%04h got no response", address));
    end else begin
      $display("%0t ps AXI4-Lite write 0x%04h done, bresp %0d", $time, address, sampled_bresp);
    end
  endtask

  task automatic host_read(input logic [15:0] address);
    int edges;
    wait_host_edge();
    #100;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    edges = 0;
    while (s_axil_arvalid && edges < 20) begin
      wait_host_edge();
      edges++;
      #100;
      if (sampled_arready === 1'b1) begin
        s_axil_arvalid = 1'b0;
      end
    end
    while (sampled_rvalid !== 1'b1 && edges < 40) begin
      wait_host_edge();
      edges++;
    end
    s_axil_arvalid = 1'b0;
    if (edges >= 40) begin
      report_error($sformatf("AXI4-Lite read of 0x%04h got no response", address));
    end else begin
      $display("%0t ps AXI4-Lite read 0x%04h done, rresp %0d, rdata 0x%08h", $time, address, sampled_rresp,
        sampled_rdata);
    end
  endtask

  task automatic eval_request(input logic write, input logic [10:0] address, input logic [63:0] data);
    @(posedge clk_core);
    #100;
    eval_req_valid = 1'b1;
    eval_req_write = write;
    eval_req_addr = address;
    eval_req_wdata = data;
    @(posedge clk_core);
    #100;
    eval_req_valid = 1'b0;
    eval_req_write = 1'b0;
  endtask

  // hold a reset low for its minimum length in its own clock
  task automatic pulse_block_reset();
    @(posedge clk_core);
    #100;
    rst_n = 1'b0;
    core_rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    m_axis_aresetn = 1'b0;
    repeat (CORE_RESET_EDGES) begin
      @(posedge clk_core);
    end
    #100;
    rst_n = 1'b1;
    core_rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    m_axis_aresetn = 1'b1;
  endtask

  task automatic pulse_core_reset();
    @(posedge clk_core);
    #100;
    core_rst_n = 1'b0;
    repeat (CORE_RESET_EDGES) begin
      @(posedge clk_core);
    end
    #100;
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_host_reset();
    wait_host_edge();
    #100;
    s_axil_aresetn = 1'b0;
    repeat (HOST_RESET_EDGES) begin
      wait_host_edge();
    end
    #100;
    s_axil_aresetn = 1'b1;
  endtask

  task automatic pulse_stream_reset();
    int edges;
    do begin
      @(posedge clk_core);
      #1;
    end while (!host_q_edge());
    #100;
    m_axis_aresetn = 1'b0;
    edges = 0;
    while (edges < STREAM_RESET_EDGES) begin
      @(posedge clk_core);
      #1;
      if (host_q_edge()) begin
        edges++;
      end
    end
    #100;
    m_axis_aresetn = 1'b1;
  endtask

  // turn the output checks on once the reset under test has its minimum length
  always @(posedge clk_core) begin
    int needed;
    case (run_kind)
      RUN_BLOCK: needed = CORE_RESET_EDGES;
      RUN_CORE: needed = CORE_RESET_EDGES;
      RUN_HOST: needed = HOST_RESET_EDGES;
      default: needed = STREAM_RESET_EDGES;
    endcase
    #2;
    if (!output_check_on && domain_low_edges >= needed) begin
      output_check_on = 1'b1;
      $display("%0t ps %s reset has acted (%0d samples): control outputs checked from the next clk_core edge",
        $time, reset_case, domain_low_edges);
    end
    if (!gate_open_check && domain_low_edges >= 3) begin
      gate_open_check = 1'b1;
    end
  end

  // run the reset sequence
  initial begin
    int bank_opened;
    int lane_opened;
    int slot_opened;
    int gate_misses;
    #1;

    // The dividers run only after rst_n. For a domain reset alone their counts start at 0 in phase and
    // every other register keeps its power-up X.
    if (run_kind != RUN_BLOCK) begin
      force dut.u_divider.count = 2'd0;
      force dut.u_ch0.u_divider.count = 2'd0;
      force dut.u_ch1.u_divider.count = 2'd0;
      force dut.u_ch2.u_divider.count = 2'd0;
      force dut.u_ch3.u_divider.count = 2'd0;
      rst_n = 1'b1;
      core_rst_n = 1'b1;
      s_axil_aresetn = 1'b1;
      m_axis_aresetn = 1'b1;
      #400;
      release dut.u_divider.count;
      release dut.u_ch0.u_divider.count;
      release dut.u_ch1.u_divider.count;
      release dut.u_ch2.u_divider.count;
      release dut.u_ch3.u_divider.count;
    end

    case (run_kind)
      RUN_BLOCK: begin
        // first block reset from power-up, all four resets together
        $display("block reset from power-up for %0d clk_core edges", CORE_RESET_EDGES);
        wait_core_edges(CORE_RESET_EDGES);
        rst_n = 1'b1;
        core_rst_n = 1'b1;
        s_axil_aresetn = 1'b1;
        m_axis_aresetn = 1'b1;
        gate_known_check = 1'b1;

        // light register and evaluation traffic
        wait_core_edges(24);
        host_write(16'h1008, 32'd100);
        host_read(16'h0000);
        host_read(16'h1004);
        eval_request(1'b1, 11'h005, 64'h0123_4567_89ab_cdef);
        eval_request(1'b0, 11'h005, 64'h0);
        wait_core_edges(run_edges / 2);

        // each domain reset alone: the dividers keep their phase
        $display("%0t ps core_rst_n alone", $time);
        pulse_core_reset();
        wait_core_edges(40);
        $display("%0t ps s_axil_aresetn alone", $time);
        pulse_host_reset();
        wait_core_edges(40);
        host_read(16'h1004);
        $display("%0t ps m_axis_aresetn alone", $time);
        pulse_stream_reset();
        wait_core_edges(run_edges / 2);

        // second block reset starting on an edge where the counts are odd
        while (phase_index % 4 != 1) begin
          @(posedge clk_core);
          #1;
        end
        $display("%0t ps second block reset, starting at edge %0d", $time, phase_index);
        pulse_block_reset();
        wait_core_edges(24);
        host_read(16'h0004);
        wait_core_edges(run_edges);
      end
      RUN_CORE: begin
        wait_core_edges(8);
        $display("%0t ps core_rst_n alone for %0d clk_core edges", $time, CORE_RESET_EDGES);
        pulse_core_reset();
        wait_core_edges(run_edges);
      end
      RUN_HOST: begin
        wait_core_edges(8);
        $display("%0t ps s_axil_aresetn alone for %0d clk_h edges", $time, HOST_RESET_EDGES);
        pulse_host_reset();
        wait_core_edges(run_edges);
      end
      default: begin
        wait_core_edges(8);
        $display("%0t ps m_axis_aresetn alone for %0d clk_q edges", $time, STREAM_RESET_EDGES);
        pulse_stream_reset();
        wait_core_edges(run_edges);
      end
    endcase

    // sum up the clock gates
    bank_opened = 0;
    lane_opened = 0;
    slot_opened = 0;
    gate_misses = 0;
    for (int gate = 0; gate < BANK_GATES; gate++) begin
      bank_opened += int'(bank_open[gate] === 1'b1);
      gate_misses += int'(bank_miss[gate] !== 1'b0);
    end
    for (int gate = 0; gate < LANE_GATES; gate++) begin
      lane_opened += int'(lane_open[gate] === 1'b1);
      gate_misses += int'(lane_miss[gate] !== 1'b0);
    end
    for (int gate = 0; gate < SLOT_GATES; gate++) begin
      slot_opened += int'(slot_open[gate] === 1'b1);
      gate_misses += int'(slot_miss[gate] !== 1'b0);
    end
    if (gate_misses > 0) begin
      report_error($sformatf("%0d clock gates failed their check", gate_misses));
    end
    if (core_gates_in_reset && (bank_opened != BANK_GATES || lane_opened != LANE_GATES)) begin
      report_error($sformatf("only %0d of %0d bank gates and %0d of %0d lane gates were seen open in reset",
        bank_opened, BANK_GATES, lane_opened, LANE_GATES));
    end
    if (stream_gates_in_reset && slot_opened != SLOT_GATES) begin
      report_error($sformatf("only %0d of %0d prefetch slot gates were seen open in reset", slot_opened,
        SLOT_GATES));
    end
    if (!output_check_on || output_checks == 0) begin
      report_error("the control outputs were never checked");
    end
    if (rise_checks == 0) begin
      report_error("no divided clock edge was checked");
    end
    if (run_kind == RUN_BLOCK && releases != 2) begin
      report_error($sformatf("%0d rst_n releases seen, expected 2", releases));
    end

    // report every group, checked or not
    for (int group = 0; group < GROUPS; group++) begin
      if (unknown_groups[group]) begin
        $display("%s %s: %s unknown at clk_core edge %0d", checked_groups[group] ? "checked      " : "not its reset",
          group_name(group), first_unknown_name[group], first_unknown_edge[group]);
      end else begin
        $display("%s %s: known at every edge", checked_groups[group] ? "checked      " : "not its reset",
          group_name(group));
      end
    end
    $display("clock gates open in reset: bank %0d/%0d, lane %0d/%0d, prefetch slot %0d/%0d", bank_opened,
      BANK_GATES, lane_opened, LANE_GATES, slot_opened, SLOT_GATES);
    $display("SUMMARY reset=%s edges=%0d releases=%0d divider_checks=%0d rises_checked=%0d reset_rate_edges=%0d output_checks=%0d known_after=%0d errors=%0d",
      reset_case, edge_count, releases, phase_checks, rise_checks, reset_rate_edges, output_checks,
      first_known_edge, error_count);
    if (error_count == 0) begin
      $display("RESULT PASS %s", reset_case);
    end else begin
      $display("RESULT FAIL %s", reset_case);
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    #20_000_000;
    $display("ERROR time-out at %0t ps", $time);
    $display("RESULT FAIL %s", reset_case);
    $finish;
  end

endmodule
