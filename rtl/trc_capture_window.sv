// Capture window of one channel

module trc_capture_window (
  input  logic clk,
  input  logic core_reset_n,
  input  logic host_reset_n,

  input  logic window_load,
  input  logic [7:0] window_base_half,
  input  logic [8:0] window_length_half,
  input  logic channel_unread,

  input  logic [1:0] capture_written,
  output logic [1:0][7:0] capture_address,

  input  logic [1:0] eval_hit,
  input  logic eval_write,
  input  logic [7:0] eval_address,

  output logic [7:0] base_half,
  output logic collision
);

  logic [8:0] end_half;
  logic [1:0][7:0] lane_address;
  logic in_window;
  logic collision_set;
  logic collision_clear;

  // The lane counters advance on the registered write (the credit pulse),
  // so the late grant of the bank never feeds an adder.
  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    assign capture_address[lane] = lane_address[lane] + 8'(capture_written[lane]);
  end

  // Latch the window at the start only. A core reset must leave it in place, because a capture under
  // readback is read from it and is still guarded against evaluation writes.
  always_ff @(posedge clk) begin
    if (window_load) begin
      base_half <= window_base_half;
      end_half <= 9'(window_base_half) + window_length_half;
    end
  end

  // restart both lane counters
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      lane_address <= '0;
    end else if (window_load) begin
      lane_address[0] <= window_base_half;
      lane_address[1] <= window_base_half;
    end else begin
      lane_address <= capture_address;
    end
  end

  // flag an evaluation write in_window the window of an unread capture
  assign in_window = (eval_address >= base_half) & (9'(eval_address) < end_half);
  assign collision_set = (|eval_hit) & eval_write & in_window & channel_unread;
  assign collision_clear = window_load | ~host_reset_n;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      collision <= 1'b0;
    end else begin
      collision <= collision_set | (collision & ~collision_clear);
    end
  end

endmodule
