// Reset input registers

module trc_reset_input (
  input  logic clk_core,
  input  logic clk_h,
  input  logic clk_q,
  input  logic rst_n,
  input  logic core_rst_n,
  input  logic s_axil_aresetn,
  input  logic m_axis_aresetn,
  output logic block_reset_first_n,
  output logic block_reset_n,
  output logic core_reset_first_n,
  output logic core_reset_n,
  output logic eval_enable,
  output logic host_reset_first_n,
  output logic register_reset_n,
  output logic stream_reset_n,
  output logic reader_reset_n
);

  logic core_reset_second_n;
  logic stream_reset_first_n;
  logic stream_reset_core_n;

  // register rst_n twice, the second copy feeds the top divider
  always_ff @(posedge clk_core) begin
    block_reset_first_n <= rst_n;
    block_reset_n <= block_reset_first_n;
  end

  // register core_rst_n and keep the previous sample
  always_ff @(posedge clk_core) begin
    core_reset_first_n <= core_rst_n;
    core_reset_second_n <= core_reset_first_n;
  end

  // register the host and stream resets in their own clocks
  always_ff @(posedge clk_h) begin
    host_reset_first_n <= s_axil_aresetn;
  end

  always_ff @(posedge clk_q) begin
    stream_reset_first_n <= m_axis_aresetn;
  end

  // The bank reader runs on clk_core, so its reset comes from a clk_core
  // copy of the clk_q register. Its prefetch slot gates take the reset into
  // their enables, and their clock pins sit a gated subtree ahead of the
  // registers, so a clk_q launch reached them 149 ps after their clock at SS
  // (cross-ratio report of run 11).
  always_ff @(posedge clk_core) begin
    stream_reset_core_n <= stream_reset_first_n;
  end

  // combine each domain reset with the block reset
  assign core_reset_n = core_reset_first_n & block_reset_n;

  // An evaluation request is dropped when either of the two core_rst_n
  // samples up to its own edge is low, so the request at the first high
  // sample is ignored as well.
  assign eval_enable = core_reset_first_n & core_reset_second_n & block_reset_n;

  // The port resets act from the pin, so bvalid, rvalid and tvalid clear at
  // the first edge that samples them low.
  assign register_reset_n = s_axil_aresetn & block_reset_n;
  assign stream_reset_n = m_axis_aresetn & block_reset_n;

  // The bank reader takes the stream reset one clk_core edge after the clk_q
  // register, and the block reset as before.
  assign reader_reset_n = stream_reset_core_n & block_reset_n;

endmodule
