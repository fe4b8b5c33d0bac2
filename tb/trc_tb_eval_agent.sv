// Evaluation memory port agent and scoreboard

module trc_tb_eval_agent (
  input  logic clk_core,
  input  logic sample_core,
  input  logic core_rst_n,
  output logic eval_req_valid,
  output logic eval_req_write,
  output logic [10:0] eval_req_addr,
  output logic [63:0] eval_req_wdata,
  input  logic eval_rsp_valid,
  input  logic [63:0] eval_rsp_rdata
);

  import trc_tb_pkg::*;

  localparam int ADDRESSES = BANKS * BANK_WORDS;

  typedef struct {
    bit write;
    logic [10:0] address;
    logic [63:0] data;
    longint not_before;
    int tag;
  } request_t;

  typedef struct {
    longint due;
    bit respond;
    bit check;
    logic [63:0] expected;
    logic [10:0] address;
    int tag;
  } pending_t;

  bit checking = 1'b0;
  bit clock_held = 1'b0;
  int traffic_mode = TRAFFIC_OFF;
  int flood_bank = 0;
  int random_channel = -1;
  int write_percent = 50;

  // scoreboard of the banks; window words are never judged here
  logic [63:0] memory [ADDRESSES];
  bit known [ADDRESSES];
  bit scratch [ADDRESSES];

  request_t queue[$];
  pending_t pending[$];
  logic [63:0] results [int];
  int next_tag = 1;
  int current_tag = 0;

  // edges of clk_core seen, and the reset as sampled at the last one
  longint edges = 0;
  logic last_core_rst_n = 1'b0;

  // sliding count of accesses per bank over the last BOUND_CYCLES edges
  int history [BOUND_CYCLES];
  int in_window [BANKS];
  int most_in_window [BANKS];
  longint served = 0;
  longint checked_reads = 0;

  // bursts of the bound traffic
  int burst_bank = 0;
  int burst_left = 0;
  int burst_number = 0;

  initial begin
    eval_req_valid = 1'b0;
    eval_req_write = 1'b0;
    eval_req_addr = 11'd0;
    eval_req_wdata = 64'd0;
    for (int index = 0; index < ADDRESSES; index++) begin
      memory[index] = 64'd0;
      known[index] = 1'b0;
      scratch[index] = 1'b0;
    end
    for (int index = 0; index < BOUND_CYCLES; index++) begin
      history[index] = -1;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      in_window[bank] = 0;
      most_in_window[bank] = 0;
    end
  end

  // judge the edge that comes next
  always @(posedge sample_core) begin
    longint this_edge;
    bit port_reset;
    bit reset_entry;
    bit response_due;
    pending_t head;
    int slot;
    int bank;
    string reason;

    this_edge = edges + 1;
    port_reset = !core_rst_n || !last_core_rst_n;
    reset_entry = !core_rst_n && last_core_rst_n;

    // response at this edge
    response_due = 1'b0;
    head = '{due: 0, respond: 1'b0, check: 1'b0, expected: 64'd0, address: 11'd0, tag: 0};
    while (pending.size() > 0 && pending[0].due < this_edge) begin
      void'(pending.pop_front());
    end
    if (pending.size() > 0 && pending[0].due == this_edge) begin
      head = pending.pop_front();
      response_due = head.respond;
    end
    if (checking) begin
      if (eval_rsp_valid !== response_due) begin
        if (head.due != this_edge) begin
          reason = "no read sampled 4 edges before";
        end else if (response_due) begin
          reason = $sformatf("read of %h sampled at edge %0d", head.address, head.due - EVAL_LATENCY);
        end else begin
          reason = $sformatf("read of %h sampled at edge %0d, one or two edges before core_rst_n was first sampled low",
                             head.address, head.due - EVAL_LATENCY);
        end
        fail($sformatf("eval: eval_rsp_valid %b at edge %0d, expected %b (%s)", eval_rsp_valid, this_edge, response_due, reason));
      end else if (response_due && head.check && eval_rsp_rdata !== head.expected) begin
        fail($sformatf("eval: read of bank %0d address %0d returned %h, expected %h",
                       head.address[10:8], head.address[7:0], eval_rsp_rdata, head.expected));
      end
    end
    if (response_due && eval_rsp_valid === 1'b1) begin
      if (head.tag != 0) results[head.tag] = eval_rsp_rdata;
      if (head.check) checked_reads++;
    end

    // Drop the responses of reads sampled at L - 2 and L - 1, where L is this first edge with core_rst_n low.
    if (reset_entry) begin
      foreach (pending[index]) begin
        if (pending[index].due >= this_edge + EVAL_LATENCY - 2) begin
          pending[index].respond = 1'b0;
        end
      end
    end

    // request at this edge, ignored from L to E and while test_mode holds the clock
    slot = int'(this_edge % BOUND_CYCLES);
    if (history[slot] >= 0) begin
      in_window[history[slot]]--;
    end
    history[slot] = -1;
    if (eval_req_valid && !port_reset && !clock_held) begin
      bank = int'(eval_req_addr[10:8]);
      history[slot] = bank;
      in_window[bank]++;
      if (in_window[bank] > most_in_window[bank]) begin
        most_in_window[bank] = in_window[bank];
      end
      served++;
      if (eval_req_write) begin
        memory[eval_req_addr] = eval_req_wdata;
        known[eval_req_addr] = scratch[eval_req_addr];
      end else begin
        pending.push_back('{due: this_edge + EVAL_LATENCY, respond: 1'b1, check: known[eval_req_addr] && scratch[eval_req_addr],
                            expected: memory[eval_req_addr], address: eval_req_addr, tag: current_tag});
      end
    end
    last_core_rst_n = core_rst_n;
  end

  always @(posedge clk_core) begin
    edges++;
  end

  // drive the request for the next edge
  always @(posedge clk_core) begin
    request_t request;
    #(DRIVE_DELAY);
    current_tag = 0;
    if (queue.size() > 0 && queue[0].not_before <= edges + 1) begin
      request = queue.pop_front();
      eval_req_valid = 1'b1;
      eval_req_write = request.write;
      eval_req_addr = request.address;
      eval_req_wdata = request.data;
      current_tag = request.tag;
    end else if (traffic_mode != TRAFFIC_OFF && queue.size() == 0) begin
      generate_request();
    end else begin
      eval_req_valid = 1'b0;
      eval_req_write = $urandom_range(1, 0) == 1;
      eval_req_addr = $urandom_range(ADDRESSES - 1, 0);
      eval_req_wdata = {$urandom(), $urandom()};
    end
  end

  function automatic int scratch_address(int bank);
    int address;
    for (int attempt = 0; attempt < 64; attempt++) begin
      address = $urandom_range(BANK_WORDS - 1, 0);
      if (scratch[bank * BANK_WORDS + address]) begin
        return address;
      end
    end
    for (address = 0; address < BANK_WORDS; address++) begin
      if (scratch[bank * BANK_WORDS + address]) begin
        return address;
      end
    end
    return -1;
  endfunction

  // Keep each bank at 12 accesses in every 36 cycles: bursts of 12 rotate over three banks at a time.
  task automatic generate_request();
    int bank;
    int address;
    bit write;

    bank = -1;
    case (traffic_mode)
      TRAFFIC_BOUND: begin
        if (burst_left == 0) begin
          burst_bank = (3 * (burst_number / 9) + burst_number % 3) % BANKS;
          burst_number++;
          burst_left = BOUND_ACCESSES;
        end
        burst_left--;
        bank = burst_bank;
      end
      TRAFFIC_FLOOD: begin
        bank = flood_bank;
      end
      default: begin
        if ($urandom_range(99, 0) >= 60) begin
          bank = -1;
        end else if (random_channel >= 0) begin
          bank = 2 * random_channel + $urandom_range(1, 0);
        end else begin
          bank = $urandom_range(BANKS - 1, 0);
        end
      end
    endcase
    address = (bank >= 0) ? scratch_address(bank) : -1;
    if (address < 0) begin
      eval_req_valid = 1'b0;
      eval_req_write = 1'b0;
      return;
    end
    write = $urandom_range(99, 0) < write_percent;
    if (!write && !known[bank * BANK_WORDS + address] && $urandom_range(1, 0) == 1) begin
      write = 1'b1;
    end
    eval_req_valid = 1'b1;
    eval_req_write = write;
    eval_req_addr = eval_address(bank, address);
    eval_req_wdata = {$urandom(), $urandom()};
  endtask

  // directed accesses
  task automatic issue(input bit write, input int bank, input int address, input logic [63:0] data,
                       input longint not_before, output int tag);
    tag = next_tag;
    next_tag++;
    queue.push_back('{write: write, address: eval_address(bank, address), data: data, not_before: not_before, tag: tag});
  endtask

  task automatic write_word(input int bank, input int address, input logic [63:0] data);
    int tag;
    issue(1'b1, bank, address, data, 0, tag);
  endtask

  // Read one word and wait for its response; returns 0 when none came.
  task automatic read_word(input int bank, input int address, output logic [63:0] data, output bit answered);
    int tag;
    issue(1'b0, bank, address, 64'd0, 0, tag);
    answered = 1'b0;
    data = 64'd0;
    for (int cycles = 0; cycles < 64 + 2 * queue.size(); cycles++) begin
      @(posedge clk_core);
      if (results.exists(tag)) begin
        data = results[tag];
        results.delete(tag);
        answered = 1'b1;
        break;
      end
    end
    #(DRIVE_DELAY);
  endtask

  task automatic drain();
    for (int cycles = 0; cycles < 4096 && (queue.size() > 0 || pending.size() > 0); cycles++) begin
      @(posedge clk_core);
    end
    #(DRIVE_DELAY);
  endtask

  // scratch ranges
  function automatic void set_scratch(int bank, int first, int last, bit value);
    for (int address = first; address <= last; address++) begin
      scratch[bank * BANK_WORDS + address] = value;
      if (!value) known[bank * BANK_WORDS + address] = 1'b0;
    end
  endfunction

  function automatic void forget_all();
    for (int index = 0; index < ADDRESSES; index++) begin
      known[index] = 1'b0;
    end
  endfunction

  function automatic void restart_statistics();
    for (int index = 0; index < BOUND_CYCLES; index++) begin
      history[index] = -1;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      in_window[bank] = 0;
      most_in_window[bank] = 0;
    end
    burst_left = 0;
    burst_number = 0;
  endfunction

endmodule
