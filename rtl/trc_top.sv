// Amadora-TRC top level

module trc_top
  import trc_pkg::*;
(
  input  logic clk_core,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic core_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [14:0] scan_in,
  output logic [14:0] scan_out,

  input  logic [RESULT_BITS-1:0] res0_data,
  input  logic res0_valid,
  input  logic [RESULT_BITS-1:0] res1_data,
  input  logic res1_valid,
  input  logic [RESULT_BITS-1:0] res2_data,
  input  logic res2_valid,
  input  logic [RESULT_BITS-1:0] res3_data,
  input  logic res3_valid,

  input  logic eval_req_valid,
  input  logic eval_req_write,
  input  logic [10:0] eval_req_addr,
  input  logic [WORD_BITS-1:0] eval_req_wdata,
  output logic eval_rsp_valid,
  output logic [WORD_BITS-1:0] eval_rsp_rdata,

  input  logic [15:0] s_axil_awaddr,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  input  logic s_axil_aresetn,

  output logic [WORD_BITS-1:0] m_axis_tdata,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic m_axis_tlast,
  output logic [1:0] m_axis_tuser,
  input  logic m_axis_aresetn
);

  localparam int BANKS = 2 * CHANNELS;
  localparam int PREFETCH_DEPTH = 8;

  // clocks
  logic clk_root;
  logic clk_h;
  logic clk_q;

  // resets
  logic block_reset_first_n;
  logic block_reset_n;
  logic core_reset_first_n;
  logic core_reset_n;
  logic eval_enable;
  logic host_reset_first_n;
  logic register_reset_n;
  logic stream_reset_n;
  logic reader_reset_n;

  // partition buses
  logic [CHANNELS-1:0][7:0] map_addr;
  logic [CHANNELS-1:0] map_read;
  logic [CHANNELS-1:0][RESULT_BITS-1:0] map_data;
  logic [BANKS-1:0][WORD_BITS-1:0] cap_data;
  logic [BANKS-1:0] cap_valid;
  logic [BANKS-1:0] cap_credit;
  logic [CHANNELS-1:0] ctl_valid;
  logic [1:0] ctl_addr;
  logic [9:0] ctl_wdata;
  logic [CHANNELS-1:0][1:0] ctl_state;
  logic [CHANNELS-1:0] ctl_overflow;
  logic [CHANNELS-1:0] ctl_mask_overflow;
  logic [CHANNELS-1:0] desc_valid;
  logic [CHANNELS-1:0][STEP_COUNT_BITS-1:0] desc_step_count;
  logic [CHANNELS-1:0][WORD_COUNT_BITS-1:0] desc_word_count;

  // register port to the core side
  logic [CHANNELS-1:0] window_load;
  logic [CHANNELS-1:0][7:0] window_base_half;
  logic [CHANNELS-1:0][8:0] window_length_half;
  logic [CHANNELS-1:0] channel_unread;
  logic [CHANNELS-1:0] collision;
  logic [CHANNELS-1:0][7:0] latched_base_half;
  logic [CHANNELS-1:0] map_enable;
  logic map_write;
  logic [7:0] map_entry;
  logic [RESULT_BITS-1:0] map_staging;

  // banks
  logic [BANKS-1:0] bank_hit;
  logic bank_write;
  logic [7:0] bank_address;
  logic [WORD_BITS-1:0] bank_write_data;
  logic [BANKS-1:0][WORD_BITS-1:0] bank_data;
  logic [BANKS-1:0][7:0] capture_address;
  logic [BANKS-1:0] readback_request;
  logic [1:0][7:0] readback_address;
  logic [BANKS-1:0] readback_grant;

  // readback
  logic readback_start_request;
  logic [1:0] readback_start_channel;
  logic readback_taken;
  logic readback_accepted;
  logic [CHANNELS-1:0] capture_starting;
  logic [CHANNELS-1:0] kept;
  logic [CHANNELS-1:0][STEP_COUNT_BITS-1:0] kept_step_count;
  logic [CHANNELS-1:0][WORD_COUNT_BITS-1:0] kept_word_count;
  logic readback_busy;
  logic [1:0] readback_channel;
  logic [STEP_COUNT_BITS-1:0] readback_step_total;
  logic [WORD_COUNT_BITS-1:0] readback_word_total;
  logic [7:0] readback_base_half;
  logic [CHANNELS-1:0] consumed;
  logic [1:0][WORD_COUNT_BITS-2:0] received_count;
  logic [WORD_COUNT_BITS-1:0] prefetch_limit;
  logic [PREFETCH_DEPTH-1:0][WORD_BITS-1:0] prefetch_word;
  logic decode_fire;
  logic decode_last;
  logic decode_finished;
  logic [PROBE_BITS-1:0] vector;
  logic stream_accept;
  logic stream_idle;

  // select scan_clk at the root in scan shift
  trc_clock_mux u_clock_mux (
    .clk_func(clk_core),
    .clk_scan(scan_clk),
    .select_scan(test_mode),
    .clk_out(clk_root)
  );

  trc_reset_input u_reset_input (
    .clk_core(clk_root),
    .clk_h(clk_h),
    .clk_q(clk_q),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .s_axil_aresetn(s_axil_aresetn),
    .m_axis_aresetn(m_axis_aresetn),
    .block_reset_first_n(block_reset_first_n),
    .block_reset_n(block_reset_n),
    .core_reset_first_n(core_reset_first_n),
    .core_reset_n(core_reset_n),
    .eval_enable(eval_enable),
    .host_reset_first_n(host_reset_first_n),
    .register_reset_n(register_reset_n),
    .stream_reset_n(stream_reset_n),
    .reader_reset_n(reader_reset_n)
  );

  trc_divider u_divider (
    .clk_core(clk_root),
    .reset_n(block_reset_n),
    .test_mode(test_mode),
    .clk_h(clk_h),
    .clk_q(clk_q)
  );

  // register port on clk_h
  trc_register_port u_register_port (
    .clk(clk_h),
    .register_reset_n(register_reset_n),
    .core_ready(core_reset_n),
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
    .ctl_state(ctl_state),
    .ctl_overflow(ctl_overflow),
    .ctl_mask_overflow(ctl_mask_overflow),
    .collision(collision),
    .desc_step_count(desc_step_count),
    .desc_word_count(desc_word_count),
    .ctl_valid(ctl_valid),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .window_load(window_load),
    .window_base_half(window_base_half),
    .window_length_half(window_length_half),
    .channel_unread(channel_unread),
    .map_enable(map_enable),
    .map_write(map_write),
    .map_entry(map_entry),
    .map_staging(map_staging),
    .map_data(map_data),
    .readback_busy(readback_busy),
    .readback_channel(readback_channel),
    .readback_taken(readback_taken),
    .readback_accepted(readback_accepted),
    .readback_step_total(readback_step_total),
    .readback_word_total(readback_word_total),
    .consumed(consumed),
    .kept(kept),
    .kept_step_count(kept_step_count),
    .kept_word_count(kept_word_count),
    .capture_starting(capture_starting),
    .readback_request(readback_start_request),
    .readback_request_channel(readback_start_channel)
  );

  // probe maps and capture windows, one each a channel
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_channel

    trc_probe_map u_probe_map (
      .clk(clk_root),
      .map_addr(map_addr[channel]),
      .map_read(map_read[channel]),
      .map_data(map_data[channel]),
      .host_enable(map_enable[channel]),
      .host_write(map_write),
      .host_entry(map_entry),
      .host_write_data(map_staging)
    );

    trc_capture_window u_capture_window (
      .clk(clk_root),
      .core_reset_n(core_reset_n),
      .host_reset_n(host_reset_first_n),
      .window_load(window_load[channel]),
      .window_base_half(window_base_half[channel]),
      .window_length_half(window_length_half[channel]),
      .channel_unread(channel_unread[channel]),
      .capture_written(cap_credit[2*channel +: 2]),
      .capture_address(capture_address[2*channel +: 2]),
      .eval_hit(bank_hit[2*channel +: 2]),
      .eval_write(bank_write),
      .eval_address(bank_address),
      .base_half(latched_base_half[channel]),
      .collision(collision[channel])
    );

  end

  // trace banks, two a channel
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank

    trc_bank u_bank (
      .clk(clk_root),
      .core_reset_n(core_reset_n),
      .test_mode(test_mode),
      .eval_hit(bank_hit[bank]),
      .eval_write(bank_write),
      .eval_address(bank_address),
      .eval_write_data(bank_write_data),
      .cap_data(cap_data[bank]),
      .cap_valid(cap_valid[bank]),
      .cap_credit(cap_credit[bank]),
      .capture_address(capture_address[bank]),
      .readback_request(readback_request[bank]),
      .readback_address(readback_address[bank % 2]),
      .readback_grant(readback_grant[bank]),
      .bank_data(bank_data[bank])
    );

  end

  trc_eval_port u_eval_port (
    .clk(clk_root),
    .core_reset_n(core_reset_n),
    .eval_enable(eval_enable),
    .eval_req_valid(eval_req_valid),
    .eval_req_write(eval_req_write),
    .eval_req_addr(eval_req_addr),
    .eval_req_wdata(eval_req_wdata),
    .eval_rsp_valid(eval_rsp_valid),
    .eval_rsp_rdata(eval_rsp_rdata),
    .bank_hit(bank_hit),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_write_data(bank_write_data),
    .bank_data(bank_data)
  );

  // readback: control and decompressor on clk_q, bank reader on clk_core
  trc_readback_control u_readback_control (
    .clk(clk_q),
    .stream_reset_n(stream_reset_n),
    .block_reset_n(block_reset_n),
    .core_ready(core_reset_n),
    .request(readback_start_request),
    .request_channel(readback_start_channel),
    .taken(readback_taken),
    .accepted(readback_accepted),
    .desc_valid(desc_valid),
    .desc_step_count(desc_step_count),
    .desc_word_count(desc_word_count),
    .channel_state(ctl_state),
    .window_base_half(latched_base_half),
    .capture_starting(capture_starting),
    .finished(decode_finished),
    .busy(readback_busy),
    .channel(readback_channel),
    .step_total(readback_step_total),
    .word_total(readback_word_total),
    .base_half(readback_base_half),
    .consumed(consumed),
    .kept(kept),
    .kept_step_count(kept_step_count),
    .kept_word_count(kept_word_count)
  );

  trc_readback_reader #(
    .PREFETCH_DEPTH(PREFETCH_DEPTH)
  ) u_readback_reader (
    .clk(clk_root),
    .reader_reset_n(reader_reset_n),
    .core_reset_n(core_reset_n),
    .test_mode(test_mode),
    .busy(readback_busy),
    .channel(readback_channel),
    .base_half(readback_base_half),
    .word_total(readback_word_total),
    .prefetch_limit(prefetch_limit),
    .readback_request(readback_request),
    .readback_address(readback_address),
    .readback_grant(readback_grant),
    .bank_data(bank_data),
    .received_count(received_count),
    .prefetch_word(prefetch_word)
  );

  trc_decompressor #(
    .PREFETCH_DEPTH(PREFETCH_DEPTH)
  ) u_decompressor (
    .clk(clk_q),
    .stream_reset_n(stream_reset_n),
    .busy(readback_busy),
    .step_total(readback_step_total),
    .word_total(readback_word_total),
    .received_count(received_count),
    .prefetch_word(prefetch_word),
    .prefetch_limit(prefetch_limit),
    .accept(stream_accept),
    .stream_idle(stream_idle),
    .fire(decode_fire),
    .last_step(decode_last),
    .vector(vector),
    .finished(decode_finished)
  );

  trc_stream_port u_stream_port (
    .clk(clk_q),
    .stream_reset_n(stream_reset_n),
    .fire(decode_fire),
    .last_step(decode_last),
    .vector(vector),
    .channel(readback_channel),
    .accept(stream_accept),
    .stream_idle(stream_idle),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser)
  );

  // The flow inserts the top's own chains 0 to 2.
  assign scan_out[2:0] = 3'b000;

  // channel partitions
  trc_channel u_ch0 (
    .clk_core(clk_root),
    .rst_n(block_reset_first_n),
    .core_rst_n(core_reset_first_n),
    .h_rst_n(host_reset_first_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:3]),
    .scan_out(scan_out[5:3]),
    .res_data(res0_data),
    .res_valid(res0_valid),
    .map_addr(map_addr[0]),
    .map_read(map_read[0]),
    .map_data(map_data[0]),
    .cap_data0(cap_data[0]),
    .cap_valid0(cap_valid[0]),
    .cap_credit0(cap_credit[0]),
    .cap_data1(cap_data[1]),
    .cap_valid1(cap_valid[1]),
    .cap_credit1(cap_credit[1]),
    .ctl_valid(ctl_valid[0]),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_state(ctl_state[0]),
    .ctl_overflow(ctl_overflow[0]),
    .ctl_mask_overflow(ctl_mask_overflow[0]),
    .desc_valid(desc_valid[0]),
    .desc_step_count(desc_step_count[0]),
    .desc_word_count(desc_word_count[0])
  );

  trc_channel u_ch1 (
    .clk_core(clk_root),
    .rst_n(block_reset_first_n),
    .core_rst_n(core_reset_first_n),
    .h_rst_n(host_reset_first_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[8:6]),
    .scan_out(scan_out[8:6]),
    .res_data(res1_data),
    .res_valid(res1_valid),
    .map_addr(map_addr[1]),
    .map_read(map_read[1]),
    .map_data(map_data[1]),
    .cap_data0(cap_data[2]),
    .cap_valid0(cap_valid[2]),
    .cap_credit0(cap_credit[2]),
    .cap_data1(cap_data[3]),
    .cap_valid1(cap_valid[3]),
    .cap_credit1(cap_credit[3]),
    .ctl_valid(ctl_valid[1]),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_state(ctl_state[1]),
    .ctl_overflow(ctl_overflow[1]),
    .ctl_mask_overflow(ctl_mask_overflow[1]),
    .desc_valid(desc_valid[1]),
    .desc_step_count(desc_step_count[1]),
    .desc_word_count(desc_word_count[1])
  );

  trc_channel u_ch2 (
    .clk_core(clk_root),
    .rst_n(block_reset_first_n),
    .core_rst_n(core_reset_first_n),
    .h_rst_n(host_reset_first_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:9]),
    .scan_out(scan_out[11:9]),
    .res_data(res2_data),
    .res_valid(res2_valid),
    .map_addr(map_addr[2]),
    .map_read(map_read[2]),
    .map_data(map_data[2]),
    .cap_data0(cap_data[4]),
    .cap_valid0(cap_valid[4]),
    .cap_credit0(cap_credit[4]),
    .cap_data1(cap_data[5]),
    .cap_valid1(cap_valid[5]),
    .cap_credit1(cap_credit[5]),
    .ctl_valid(ctl_valid[2]),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_state(ctl_state[2]),
    .ctl_overflow(ctl_overflow[2]),
    .ctl_mask_overflow(ctl_mask_overflow[2]),
    .desc_valid(desc_valid[2]),
    .desc_step_count(desc_step_count[2]),
    .desc_word_count(desc_word_count[2])
  );

  trc_channel u_ch3 (
    .clk_core(clk_root),
    .rst_n(block_reset_first_n),
    .core_rst_n(core_reset_first_n),
    .h_rst_n(host_reset_first_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[14:12]),
    .scan_out(scan_out[14:12]),
    .res_data(res3_data),
    .res_valid(res3_valid),
    .map_addr(map_addr[3]),
    .map_read(map_read[3]),
    .map_data(map_data[3]),
    .cap_data0(cap_data[6]),
    .cap_valid0(cap_valid[6]),
    .cap_credit0(cap_credit[6]),
    .cap_data1(cap_data[7]),
    .cap_valid1(cap_valid[7]),
    .cap_credit1(cap_credit[7]),
    .ctl_valid(ctl_valid[3]),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_state(ctl_state[3]),
    .ctl_overflow(ctl_overflow[3]),
    .ctl_mask_overflow(ctl_mask_overflow[3]),
    .desc_valid(desc_valid[3]),
    .desc_step_count(desc_step_count[3]),
    .desc_word_count(desc_word_count[3])
  );

endmodule
