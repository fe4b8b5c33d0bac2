// Testbench register map and formats

package trc_tb_pkg;

  // global registers
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_PARAMS = 16'h0004;
  localparam logic [15:0] ADDRESS_READBACK = 16'h0008;
  localparam logic [31:0] ID_VALUE = 32'h5452_4301;

  // channel registers
  localparam logic [7:0] OFFSET_CONTROL = 8'h00;
  localparam logic [7:0] OFFSET_STATUS = 8'h04;
  localparam logic [7:0] OFFSET_MAP_LENGTH = 8'h08;
  localparam logic [7:0] OFFSET_WINDOW_BASE = 8'h0C;
  localparam logic [7:0] OFFSET_WINDOW_LENGTH = 8'h10;
  localparam logic [7:0] OFFSET_STEP_COUNT = 8'h14;
  localparam logic [7:0] OFFSET_WORD_COUNT = 8'h18;

  // control bits
  localparam logic [31:0] COMMAND_START = 32'h1;
  localparam logic [31:0] COMMAND_STOP = 32'h2;
  localparam logic [31:0] COMMAND_READBACK = 32'h4;

  // responses, with two codes of the bench's own
  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_SLVERR = 2;
  localparam int RESPONSE_ABORTED = -1;
  localparam int RESPONSE_TIMEOUT = -2;

  // channel states
  localparam int STATE_IDLE = 0;
  localparam int STATE_CAPTURE = 1;
  localparam int STATE_DONE = 2;
  localparam int STATE_READBACK = 3;

  // STATUS fields
  localparam int STATUS_OVERFLOW = 4;
  localparam int STATUS_MASK_OVERFLOW = 5;
  localparam int STATUS_COLLISION = 6;
  localparam int STATUS_WINDOW_ERROR = 7;

  // sizes
  localparam int CHANNELS = 4;
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 256;
  localparam int WINDOW_WORDS = 512;
  localparam int MAP_ENTRIES = 256;
  localparam int MAX_STEPS = 2048;
  localparam int RESET_CORE_CYCLES = 16;
  localparam int RESET_HOST_CYCLES = 4;
  localparam int EVAL_LATENCY = 4;
  localparam int BOUND_ACCESSES = 12;
  localparam int BOUND_CYCLES = 36;
  localparam int LANE_WORDS = 8;
  localparam int HOLD_WORDS = 4;

  // The readback control takes a start readback at the first clk_q edge D after the clk_h edge H + 2 that
  // raises its request: D = H + 4 when H is a clk_q edge (phase 0), H + 6 otherwise (phase 1). A core_rst_n
  // first sampled low at D or later meets a readback that has started and runs to its end.
  localparam int READBACK_TAKE_EDGE_PHASE0 = 4;
  localparam int READBACK_TAKE_EDGE_PHASE1 = 6;

  // bench timing, in ns from a rising edge
  localparam real DRIVE_DELAY = 0.1;
  localparam real APPLY_DELAY = 0.2;
  localparam real SAMPLE_LEAD = 0.05;

  // evaluation traffic
  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_BOUND = 1;
  localparam int TRAFFIC_FLOOD = 2;
  localparam int TRAFFIC_RANDOM = 3;

  // tready of the stream sink
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  // order of AW and W in a write
  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_ADDRESS_FIRST = 1;
  localparam int ORDER_DATA_FIRST = 2;

  // mismatches before a run gives up
  localparam int ERROR_LIMIT = 20;

  int errors = 0;

  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  // Report a mismatch, and end the run once too many have been seen.
  function automatic void fail(string message);
    errors++;
    $display("[%s] MISMATCH %s", now(), message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d mismatches, run ended early", errors);
      $error("run ended after %0d mismatches", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%s] %s", now(), message);
  endfunction

  function automatic logic [15:0] channel_address(int channel, logic [7:0] offset);
    return 16'h1000 + 16'(channel) * 16'h0100 + 16'(offset);
  endfunction

  function automatic logic [15:0] map_address(int channel, int entry, int word);
    return 16'h8000 + 16'(channel) * 16'h1000 + 16'(entry) * 16'd16 + 16'(word) * 16'd4;
  endfunction

  function automatic logic [10:0] eval_address(int bank, int address);
    return {3'(bank), 8'(address)};
  endfunction

  // Return the length in bits of the record that codes vector after previous.
  function automatic int record_bits(logic [71:0] vector, logic [71:0] previous, int probe_bits);
    logic [71:0] change;
    int length;
    change = vector ^ previous;
    length = probe_bits / 8;
    for (int index = 0; index < probe_bits / 8; index++) begin
      if (change[8 * index +: 8] != 8'h00) begin
        length += 8;
      end
    end
    return length;
  endfunction

  function automatic logic [71:0] probe_mask(int probe_bits);
    return (72'd1 << probe_bits) - 72'd1;
  endfunction

  function automatic string state_name(int state);
    case (state)
      STATE_IDLE: return "IDLE";
      STATE_CAPTURE: return "CAPTURE";
      STATE_DONE: return "DONE";
      default: return "READBACK";
    endcase
  endfunction

  function automatic string response_name(int response);
    case (response)
      RESPONSE_OKAY: return "OKAY";
      RESPONSE_SLVERR: return "SLVERR";
      RESPONSE_ABORTED: return "aborted by reset";
      RESPONSE_TIMEOUT: return "no response";
      default: return $sformatf("code %0d", response);
    endcase
  endfunction

endpackage
