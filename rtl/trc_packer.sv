// Record packer

module trc_packer
  import trc_pkg::*;
(
  input  logic clk_core,
  input  logic core_reset_n,
  input  logic h_reset_n,
  input  logic start,
  input  logic [WINDOW_LENGTH_BITS-2:0] window_pairs,
  input  logic admit_enable,
  input  logic flush_request,
  input  logic [RECORD_BITS-1:0] record,
  input  logic [LENGTH_BITS-1:0] record_length,
  input  logic record_valid,
  input  logic record_overflow,
  input  logic [1:0] lane_pop,
  output logic capture_end,
  output logic flush_done,
  output logic [1:0] lane_push,
  output logic [WORD_BITS-1:0] lane_word [2],
  output logic lanes_empty,
  output logic [STEP_COUNT_BITS-1:0] step_count,
  output logic [WORD_COUNT_BITS-1:0] word_count,
  output logic overflow,
  output logic mask_overflow
);

  localparam int SUM_BITS = LENGTH_BITS + 1;
  localparam int RESERVE_BITS = LANE_POINTER_BITS;
  localparam int BYTE_ALIGNED_BITS = RECORD_BITS + WORD_BITS - 8;
  // Three words wide, so the selects below stay legal when P is below 64
  localparam int ALIGNED_BITS = 3 * WORD_BITS;

  logic [OFFSET_BITS-1:0] offset;
  logic parity;
  logic [STREAM_BITS-1:0] remaining;
  logic [RESERVE_BITS-1:0] reserved [2];
  logic [SUM_BITS-1:0] sum;
  logic [1:0] words;
  logic [1:0] need;
  logic [1:0] room;
  logic [1:0] reserve;
  logic [STREAM_BITS:0] left_after;
  logic fits;
  logic admit;
  logic captured;
  logic lost;
  logic flush_pending;
  logic flush_room;
  logic flush_push;
  logic [1:0] word_increment;
  logic [BYTE_ALIGNED_BITS-1:0] byte_aligned;
  logic [2:0] bit_offset;
  logic [1:0] merge_words;
  logic merge_parity;
  logic merge_captured;
  logic merge_flush;
  logic [ALIGNED_BITS-1:0] aligned;
  logic [WORD_BITS-1:0] partial;
  logic [WORD_BITS-1:0] first_word;
  logic [WORD_BITS-1:0] second_word;
  logic first_push;
  logic second_push;

  // Admission takes one step a cycle. Its only loops are the offset adder and the window subtractor.

  // count the words that the step completes
  assign sum = SUM_BITS'(offset) + SUM_BITS'(record_length);
  assign words = sum[SUM_BITS-1:OFFSET_BITS];

  // check lane room, counting words on their way to the FIFO
  assign need[0] = words[1] | (words[0] & ~parity);
  assign need[1] = words[1] | (words[0] & parity);

  assign room[0] = ~need[0] | ~reserved[0][RESERVE_BITS-1] | lane_pop[0];
  assign room[1] = ~need[1] | ~reserved[1][RESERVE_BITS-1] | lane_pop[1];

  // check the window, keeping room for the flush
  assign left_after = {1'b0, remaining} - (STREAM_BITS + 1)'(record_length);
  assign fits = ~left_after[STREAM_BITS];

  // take the step or end the capture
  assign admit = record_valid & admit_enable;
  assign captured = admit & fits & room[0] & room[1];
  assign lost = admit & fits & ~(room[0] & room[1]);
  assign capture_end = admit & ~(fits & room[0] & room[1]);

  // flush the partial word once its lane has room
  assign flush_pending = offset != '0;
  assign flush_room = parity ? (~reserved[1][RESERVE_BITS-1] | lane_pop[1]) : (~reserved[0][RESERVE_BITS-1] | lane_pop[0]);
  assign flush_done = flush_request & (~flush_pending | flush_room);
  assign flush_push = flush_request & flush_pending & flush_room;

  always_ff @(posedge clk_core) begin
    if (start) begin
      offset <= '0;
      parity <= 1'b0;
    end else if (captured) begin
      offset <= sum[OFFSET_BITS-1:0];
      parity <= parity ^ words[0];
    end
  end

  // Update the window count on every admitted step to keep the room check off its path. The count is unused once the capture ends.
  always_ff @(posedge clk_core) begin
    if (start) begin
      remaining <= {window_pairs, 7'b0000000};
    end else if (admit) begin
      remaining <= left_after[STREAM_BITS-1:0];
    end
  end

  // reserve FIFO slots for the words and the flush
  assign reserve[0] = (captured & need[0]) | (flush_push & ~parity);
  assign reserve[1] = (captured & need[1]) | (flush_push & parity);

  always_ff @(posedge clk_core) begin
    for (int x = 0; x < 2; x++) begin
      if (!core_reset_n) begin
        reserved[x] <= '0;
      end else begin
        reserved[x] <= reserved[x] + RESERVE_BITS'(reserve[x]) - RESERVE_BITS'(lane_pop[x]);
      end
    end
  end

  assign lanes_empty = (reserved[0] == '0) & (reserved[1] == '0);

  // count steps and words
  assign word_increment = captured ? words : {1'b0, flush_push};

  always_ff @(posedge clk_core) begin
    if (!core_reset_n || start) begin
      step_count <= '0;
      word_count <= '0;
    end else begin
      step_count <= step_count + STEP_COUNT_BITS'(captured);
      word_count <= word_count + WORD_COUNT_BITS'(word_increment);
    end
  end

  // Flag the steps of this capture. The register port keeps the host's sticky copies, which core_rst_n
  // does not clear.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n || !h_reset_n || start) begin
      overflow <= 1'b0;
      mask_overflow <= 1'b0;
    end else begin
      overflow <= overflow | lost;
      mask_overflow <= mask_overflow | (captured & record_overflow);
    end
  end

  // align the record to its byte offset
  always_ff @(posedge clk_core) begin
    byte_aligned <= BYTE_ALIGNED_BITS'(record) << {offset[OFFSET_BITS-1:3], 3'b000};
    bit_offset <= offset[2:0];
    merge_words <= words;
    merge_parity <= parity;
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      merge_captured <= 1'b0;
      merge_flush <= 1'b0;
    end else begin
      merge_captured <= captured;
      merge_flush <= flush_push;
    end
  end

  // align to the bit offset and merge with the partial word
  assign aligned = ALIGNED_BITS'(byte_aligned) << bit_offset;
  assign first_word = partial | (aligned[WORD_BITS-1:0] & {WORD_BITS{merge_captured}});
  assign second_word = aligned[2*WORD_BITS-1:WORD_BITS];

  always_ff @(posedge clk_core) begin
    if (start || merge_flush) begin
      partial <= '0;
    end else if (merge_captured) begin
      case (merge_words)
        2'd0: partial <= first_word;
        2'd1: partial <= second_word;
        default: partial <= WORD_BITS'(aligned[ALIGNED_BITS-1:2*WORD_BITS]);
      endcase
    end
  end

  // send even words to lane 0 and odd words to lane 1
  assign first_push = merge_flush | (merge_captured & (merge_words != 2'd0));
  assign second_push = merge_captured & merge_words[1];
  assign lane_push[0] = merge_parity ? second_push : first_push;
  assign lane_push[1] = merge_parity ? first_push : second_push;
  assign lane_word[0] = merge_parity ? second_word : first_word;
  assign lane_word[1] = merge_parity ? first_word : second_word;

endmodule
