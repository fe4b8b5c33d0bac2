// Readback control

module trc_readback_control
  import trc_pkg::*;
(
  input  logic clk,
  input  logic stream_reset_n,
  input  logic block_reset_n,
  input  logic core_ready,

  input  logic request,
  input  logic [1:0] request_channel,
  output logic taken,
  output logic accepted,

  input  logic [CHANNELS-1:0] desc_valid,
  input  logic [CHANNELS-1:0][STEP_COUNT_BITS-1:0] desc_step_count,
  input  logic [CHANNELS-1:0][WORD_COUNT_BITS-1:0] desc_word_count,
  input  logic [CHANNELS-1:0][1:0] channel_state,
  input  logic [CHANNELS-1:0][7:0] window_base_half,
  input  logic [CHANNELS-1:0] capture_starting,

  input  logic finished,
  output logic busy,
  output logic [1:0] channel,
  output logic [STEP_COUNT_BITS-1:0] step_total,
  output logic [WORD_COUNT_BITS-1:0] word_total,
  output logic [7:0] base_half,
  output logic [CHANNELS-1:0] consumed,
  output logic [CHANNELS-1:0] kept,
  output logic [CHANNELS-1:0][STEP_COUNT_BITS-1:0] kept_step_count,
  output logic [CHANNELS-1:0][WORD_COUNT_BITS-1:0] kept_word_count
);

  logic decide;
  logic start;
  logic complete;
  logic source_kept;

  // Decide a request once, on its first edge. A channel whose partition holds its capture, or whose
  // capture the top keeps, can start while the core logic is out of reset.
  assign decide = request & ~taken;
  assign source_kept = kept[request_channel];
  assign start = decide & ~busy & core_ready & (desc_valid[request_channel] | source_kept);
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

  // latch the descriptor and the window that the capture latched, so that a core reset cannot move the end
  always_ff @(posedge clk) begin
    if (!stream_reset_n) begin
      channel <= '0;
      step_total <= '0;
      word_total <= '0;
      base_half <= '0;
    end else if (start) begin
      channel <= request_channel;
      if (source_kept) begin
        step_total <= kept_step_count[request_channel];
        word_total <= kept_word_count[request_channel];
      end else begin
        step_total <= desc_step_count[request_channel];
        word_total <= desc_word_count[request_channel];
      end
      base_half <= window_base_half[request_channel];
    end
  end

  // Keep the descriptor of a capture whose readback started, until its readback ends or a capture starts
  // on its channel. The copy is taken at the request's first clk_q edge, also while m_axis_aresetn holds
  // the readback back. core_rst_n clears the partition's descriptor and m_axis_aresetn abandons the readback,
  // so the capture stays unread (DONE) and can be read again from this copy. Only the block reset clears it.
  always_ff @(posedge clk) begin
    if (!block_reset_n) begin
      kept <= '0;
    end else begin
      for (int index = 0; index < CHANNELS; index++) begin
        if (start && request_channel == 2'(index)) begin
          kept[index] <= 1'b1;
        end else if ((complete && channel == 2'(index)) || capture_starting[index]
                     || channel_state[index] == STATE_CAPTURE) begin
          kept[index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !source_kept) begin
      kept_step_count[request_channel] <= desc_step_count[request_channel];
      kept_word_count[request_channel] <= desc_word_count[request_channel];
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
