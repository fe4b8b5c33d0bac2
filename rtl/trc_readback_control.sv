// Readback control

module trc_readback_control
  import trc_pkg::*;
(
  input  logic clk,
  input  logic clk_core,
  input  logic stream_reset_n,
  input  logic block_reset_n,
  input  logic core_reset_first_n,

  input  logic request,
  input  logic [1:0] request_channel,
  output logic taken,
  output logic accepted,
  output logic [CHANNELS-1:0] channel_core_reset_n,

  input  logic [CHANNELS-1:0] desc_valid,
  input  logic [CHANNELS-1:0][STEP_COUNT_BITS-1:0] desc_step_count,
  input  logic [CHANNELS-1:0][WORD_COUNT_BITS-1:0] desc_word_count,
  input  logic [CHANNELS-1:0][1:0] channel_state,
  input  logic [CHANNELS-1:0][7:0] window_base_half,

  input  logic finished,
  output logic busy,
  output logic [1:0] channel,
  output logic [STEP_COUNT_BITS-1:0] step_total,
  output logic [WORD_COUNT_BITS-1:0] word_total,
  output logic [7:0] base_half,
  output logic [CHANNELS-1:0] consumed
);

  logic decide;
  logic start;
  logic complete;
  logic [CHANNELS-1:0] hold_wanted;
  logic [CHANNELS-1:0] hold;
  logic [CHANNELS-1:0] partition_reset_n;

  // Keep a channel's partition out of the core reset while its readback start waits or its readback runs.
  // The hold only begins while the partition is out of reset and the reset is not already on its way,
  // so a partition that the reset has reached is never released early and its descriptor is never stale.
  always_comb begin
    for (int index = 0; index < CHANNELS; index++) begin
      hold_wanted[index] = (request & (request_channel == 2'(index))) | (busy & (channel == 2'(index)));
    end
  end

  always_ff @(posedge clk_core) begin
    if (!block_reset_n) begin
      hold <= '0;
    end else begin
      hold <= hold_wanted & (hold | ({CHANNELS{core_reset_first_n}} & partition_reset_n));
    end
  end

  assign channel_core_reset_n = {CHANNELS{core_reset_first_n}} | hold;

  // mirror the partitions' reset pin registers
  always_ff @(posedge clk_core) begin
    partition_reset_n <= channel_core_reset_n;
  end

  // decide a request once, on its first edge, and start only a held channel with a valid descriptor
  assign decide = request & ~taken;
  assign start = decide & ~busy & desc_valid[request_channel] & hold[request_channel];
  assign complete = busy & finished;

  always_ff @(posedge clk) begin
    if (!stream_reset_n) begin
      taken <= 1'b0;
      accepted <= 1'b0;
      busy <= 1'b0;
    end else begin
      taken <= request;
      if (decide) begin
        accepted <= start;
      end
      if (start) begin
        busy <= 1'b1;
      end else if (complete) begin
        busy <= 1'b0;
      end
    end
  end

  // latch the descriptor and window
  always_ff @(posedge clk) begin
    if (!stream_reset_n) begin
      channel <= '0;
      step_total <= '0;
      word_total <= '0;
      base_half <= '0;
    end else if (start) begin
      channel <= request_channel;
      step_total <= desc_step_count[request_channel];
      word_total <= desc_word_count[request_channel];
      base_half <= window_base_half[request_channel];
    end
  end

  // A completed readback leaves its capture read, which shows as IDLE until
  // the partition leaves DONE. Only the block reset clears this, so neither
  // port reset brings back a capture that was already sent.
  always_ff @(posedge clk) begin
    if (!block_reset_n) begin
      consumed <= '0;
    end else begin
      for (int index = 0; index < CHANNELS; index++) begin
        if (channel_state[index] != STATE_DONE) begin
          consumed[index] <= 1'b0;
        end else if (complete && channel == 2'(index)) begin
          consumed[index] <= 1'b1;
        end
      end
    end
  end

endmodule
