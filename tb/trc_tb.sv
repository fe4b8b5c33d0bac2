// Amadora-TRC testbench

module trc_tb;

  import trc_tb_pkg::*;

  // clocks and resets
  logic clk_core;
  logic clk_h;
  logic clk_q;
  logic sample_core;
  logic sample_h;
  logic sample_q;
  logic rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic s_axil_aresetn = 1'b0;
  logic m_axis_aresetn = 1'b0;

  // result buses
  logic [127:0] res_data [CHANNELS];
  logic res_valid [CHANNELS];

  // The tests set these copies, and a process of this module drives the block from them a little later,
  // because Verilator does not re-evaluate the block's logic after a class method writes one of its inputs.
  logic rst_n_set = 1'b0;
  logic core_rst_n_set = 1'b0;
  logic s_axil_aresetn_set = 1'b0;
  logic m_axis_aresetn_set = 1'b0;
  logic [CHANNELS-1:0][127:0] res_data_set = '0;
  logic [CHANNELS-1:0] res_valid_set = '0;

  always @(posedge clk_core) begin
    #(APPLY_DELAY);
    rst_n = rst_n_set;
    core_rst_n = core_rst_n_set;
    s_axil_aresetn = s_axil_aresetn_set;
    m_axis_aresetn = m_axis_aresetn_set;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      res_data[channel] = res_data_set[channel];
      res_valid[channel] = res_valid_set[channel];
    end
  end

  // evaluation port
  logic eval_req_valid;
  logic eval_req_write;
  logic [10:0] eval_req_addr;
  logic [63:0] eval_req_wdata;
  logic eval_rsp_valid;
  logic [63:0] eval_rsp_rdata;

  // AXI4-Lite
  logic [15:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [15:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;

  // AXI4-Stream
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic m_axis_tlast;
  logic [1:0] m_axis_tuser;

  // scan, held off except test_mode
  logic [14:0] scan_out;
  logic test_mode = 1'b0;
  logic test_mode_set = 1'b0;

  // Change test_mode while clk_core is low, so that the root clock mux passes no partial pulse. The evaluation
  // scoreboard then treats each request as one that no clock edge samples.
  always @(negedge clk_core) begin
    test_mode = test_mode_set;
    u_eval.clock_held = test_mode_set;
  end

  trc_tb_clock u_clock (
    .rst_n(rst_n),
    .clk_core(clk_core),
    .clk_h(clk_h),
    .clk_q(clk_q),
    .sample_core(sample_core),
    .sample_h(sample_h),
    .sample_q(sample_q)
  );

  trc_top dut (
    .clk_core(clk_core),
    .scan_clk(1'b0),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(15'd0),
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

  trc_tb_axil_master u_master (
    .clk_h(clk_h),
    .sample_h(sample_h),
    .sample_core(sample_core),
    .aresetn(s_axil_aresetn),
    .awaddr(s_axil_awaddr),
    .awvalid(s_axil_awvalid),
    .awready(s_axil_awready),
    .wdata(s_axil_wdata),
    .wstrb(s_axil_wstrb),
    .wvalid(s_axil_wvalid),
    .wready(s_axil_wready),
    .bresp(s_axil_bresp),
    .bvalid(s_axil_bvalid),
    .bready(s_axil_bready),
    .araddr(s_axil_araddr),
    .arvalid(s_axil_arvalid),
    .arready(s_axil_arready),
    .rdata(s_axil_rdata),
    .rresp(s_axil_rresp),
    .rvalid(s_axil_rvalid),
    .rready(s_axil_rready)
  );

  trc_tb_stream_sink u_sink (
    .clk_q(clk_q),
    .sample_q(sample_q),
    .sample_core(sample_core),
    .aresetn(m_axis_aresetn),
    .tdata(m_axis_tdata),
    .tvalid(m_axis_tvalid),
    .tready(m_axis_tready),
    .tlast(m_axis_tlast),
    .tuser(m_axis_tuser)
  );

  trc_tb_eval_agent u_eval (
    .clk_core(clk_core),
    .sample_core(sample_core),
    .core_rst_n(core_rst_n),
    .eval_req_valid(eval_req_valid),
    .eval_req_write(eval_req_write),
    .eval_req_addr(eval_req_addr),
    .eval_req_wdata(eval_req_wdata),
    .eval_rsp_valid(eval_rsp_valid),
    .eval_rsp_rdata(eval_rsp_rdata)
  );

  trc_tb_case u_case ();

  // Record the clk_core edges of the last write's AW and W handshakes, and the edge that launched its bvalid.
  longint axil_aw_edge = 0;
  longint axil_w_edge = 0;
  longint axil_bvalid_edge = 0;
  logic axil_bvalid_before = 1'b0;

  always @(posedge sample_h) begin
    if (s_axil_awvalid && s_axil_awready === 1'b1) axil_aw_edge = u_clock.edges + 1;
    if (s_axil_wvalid && s_axil_wready === 1'b1) axil_w_edge = u_clock.edges + 1;
  end

  always @(posedge sample_core) begin
    if (s_axil_bvalid === 1'b1 && !axil_bvalid_before) axil_bvalid_edge = u_clock.edges;
    axil_bvalid_before = s_axil_bvalid === 1'b1;
  end

  // Record edges L and E of the last core_rst_n pulse, the first edge that samples it low and the first that
  // samples it high again.
  longint core_assert_edge = 0;
  longint core_release_edge = 0;
  logic core_rst_n_before = 1'b0;

  always @(posedge sample_core) begin
    if (core_rst_n === 1'b0 && core_rst_n_before) core_assert_edge = u_clock.edges + 1;
    if (core_rst_n === 1'b1 && !core_rst_n_before) core_release_edge = u_clock.edges + 1;
    core_rst_n_before = core_rst_n === 1'b1;
  end

  // Keep the tests as class methods, which Verilator compiles one by one instead of inlining every task
  // into the initial process.
  class trc_tb_run;
    `include "trc_tb_common.svh"
    `include "trc_tb_capture.svh"
    `include "trc_tb_collision.svh"
    `include "trc_tb_resets.svh"
    `include "trc_tb_registers.svh"
    `include "trc_tb_boundary.svh"
    `include "trc_tb_clocking.svh"
  endclass

  trc_tb_run run;
  string test_name = "";

  // Limit each run in simulated time, so that a hang fails.
  function automatic real watchdog_us(string name);
    case (name)
      "workload": return 32.0;
      "window_end": return 60.0;
      "basic": return 32.0;
      "registers": return 36.0;
      "overload": return 30.0;
      "core_reset": return 60.0;
      default: return 15.0;
    endcase
  endfunction

  initial begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      res_data[channel] = 128'd0;
      res_valid[channel] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    note($sformatf("run test=%s", test_name));
    fork
      begin
        #(watchdog_us(test_name) * 1000.0);
        fail($sformatf("watchdog: test=%s still running after %0.1f us", test_name, watchdog_us(test_name)));
        $display("BENCH FAIL: watchdog");
        $error("watchdog expired");
        $finish;
      end
    join_none

    run = new();
    run.power_on_reset();
    case (test_name)
      "workload": run.test_workload();
      "overload": run.test_overload();
      "core_reset": run.test_core_reset();
      "axil_reset": run.test_axil_reset();
      "axis_reset": run.test_axis_reset();
      "block_reset": run.test_block_reset();
      "window_end": run.test_window_end();
      "collision": run.test_collision();
      "registers": run.test_registers();
      "basic": run.test_basic();
      "boundaries": run.test_boundaries();
      "clocking": run.test_clocking();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    run.finish_run();
  end

endmodule
