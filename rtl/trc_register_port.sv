// AXI4-Lite register port

module trc_register_port
  import trc_pkg::*;
(
  input  logic clk,
  input  logic register_reset_n,
  input  logic core_ready,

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

  input  logic [CHANNELS-1:0][1:0] ctl_state,
  input  logic [CHANNELS-1:0] ctl_overflow,
  input  logic [CHANNELS-1:0] ctl_mask_overflow,
  input  logic [CHANNELS-1:0] collision,
  input  logic [CHANNELS-1:0][STEP_COUNT_BITS-1:0] desc_step_count,
  input  logic [CHANNELS-1:0][WORD_COUNT_BITS-1:0] desc_word_count,
  output logic [CHANNELS-1:0] ctl_valid,
  output logic [1:0] ctl_addr,
  output logic [9:0] ctl_wdata,

  output logic [CHANNELS-1:0] window_load,
  output logic [CHANNELS-1:0][7:0] window_base_half,
  output logic [CHANNELS-1:0][8:0] window_length_half,
  output logic [CHANNELS-1:0] channel_unread,

  output logic [CHANNELS-1:0] map_enable,
  output logic map_write,
  output logic [7:0] map_entry,
  output logic [RESULT_BITS-1:0] map_staging,
  input  logic [CHANNELS-1:0][RESULT_BITS-1:0] map_data,

  input  logic readback_busy,
  input  logic [1:0] readback_channel,
  input  logic readback_taken,
  input  logic readback_accepted,
  input  logic [STEP_COUNT_BITS-1:0] readback_step_total,
  input  logic [WORD_COUNT_BITS-1:0] readback_word_total,
  input  logic [CHANNELS-1:0] consumed,
  input  logic [CHANNELS-1:0] kept,
  input  logic [CHANNELS-1:0][STEP_COUNT_BITS-1:0] kept_step_count,
  input  logic [CHANNELS-1:0][WORD_COUNT_BITS-1:0] kept_word_count,
  output logic [CHANNELS-1:0] capture_starting,
  output logic readback_request,
  output logic [1:0] readback_request_channel
);

  // clk_h edges from the edge that launches a start or stop on the control
  // bus to the edge that launches bvalid, set to the partition's latency
  localparam int CTL_ARM_LATENCY = 4;

  localparam logic [31:0] ID_VALUE = 32'h5452_4301;
  localparam logic [1:0] RESPONSE_OKAY = 2'd0;
  localparam logic [1:0] RESPONSE_SLVERR = 2'd2;
  localparam int ARM_BITS = $clog2(CTL_ARM_LATENCY + 1);

  // channel register offsets, in words
  localparam logic [2:0] OFFSET_CONTROL = 3'd0;
  localparam logic [2:0] OFFSET_STATUS = 3'd1;
  localparam logic [2:0] OFFSET_MAP_LENGTH = 3'd2;
  localparam logic [2:0] OFFSET_WINDOW_BASE = 3'd3;
  localparam logic [2:0] OFFSET_WINDOW_LENGTH = 3'd4;
  localparam logic [2:0] OFFSET_STEP_COUNT = 3'd5;
  localparam logic [2:0] OFFSET_WORD_COUNT = 3'd6;

  typedef enum logic [3:0] {
    PORT_IDLE,
    PORT_START_WAIT,
    PORT_SEND_WINDOW,
    PORT_SEND_START,
    PORT_ARM_WAIT,
    PORT_READBACK_WAIT,
    PORT_MAP_WRITE,
    PORT_MAP_READ,
    PORT_MAP_READ_WAIT,
    PORT_WRITE_RESPONSE,
    PORT_READ_RESPONSE
  } port_state_t;

  port_state_t port_state;
  logic [ARM_BITS-1:0] arm_count;
  logic arm_start;
  logic start_reset_seen;
  logic core_ready_h;
  logic [1:0] active_channel;

  logic aw_full;
  logic w_full;
  logic ar_full;
  logic [15:2] aw_address;
  logic [31:0] w_data;
  logic [3:0] w_strobe;
  logic [15:2] ar_address;
  logic write_done;
  logic read_done;

  logic [CHANNELS-1:0][8:0] map_length;
  logic [CHANNELS-1:0][8:0] window_base_stored;
  logic [CHANNELS-1:0][8:0] window_length_stored;
  logic [CHANNELS-1:0] window_error;
  logic [CHANNELS-1:0][1:0] channel_state;
  logic [CHANNELS-1:0][1:0] partition_state;
  logic [CHANNELS-1:0] partition_overflow;
  logic [CHANNELS-1:0] partition_mask_overflow;
  logic [CHANNELS-1:0] previous_overflow;
  logic [CHANNELS-1:0] previous_mask_overflow;
  logic [CHANNELS-1:0] status_overflow;
  logic [CHANNELS-1:0] status_mask_overflow;
  logic start_sending;
  logic start_taken;
  logic [CHANNELS-1:0][STEP_COUNT_BITS-1:0] partition_step_count;
  logic [CHANNELS-1:0][WORD_COUNT_BITS-1:0] partition_word_count;

  logic [31:0] strobe_mask;
  logic write_map;
  logic write_register;
  logic [1:0] write_channel;
  logic [2:0] write_offset;
  logic [1:0] write_word;
  logic [1:0] write_state;
  logic [2:0] control_value;
  logic [31:0] map_length_value;
  logic [9:1] window_base_value;
  logic [31:0] window_length_value;
  logic [9:0] window_end_half;
  logic multiple_commands;
  logic start_allowed;
  logic window_fits;
  logic readback_allowed;

  logic read_global;
  logic read_map;
  logic read_register;
  logic [1:0] read_channel;
  logic [2:0] read_offset;
  logic [1:0] read_word;
  logic [31:0] register_value;
  logic [RESULT_BITS-1:0] map_selected;
  logic [31:0] map_word;

  // Register the partitions' state, flags and counts before any logic. They leave the partitions'
  // clk_h and clk_q registers, which the partitions' timing views can only show against clk_core.
  always_ff @(posedge clk) begin
    partition_state <= ctl_state;
    partition_overflow <= ctl_overflow;
    partition_mask_overflow <= ctl_mask_overflow;
    partition_step_count <= desc_step_count;
    partition_word_count <= desc_word_count;
    core_ready_h <= core_ready;
  end

  // Combine the partition state with the readback state. A capture whose readback started and did not end
  // stays unread in the readback control's copy, whatever core_rst_n did to the partition.
  always_comb begin
    for (int index = 0; index < CHANNELS; index++) begin
      if (readback_busy && readback_channel == 2'(index)) begin
        channel_state[index] = STATE_READBACK;
      end else if (kept[index]) begin
        channel_state[index] = STATE_DONE;
      end else if (partition_state[index] == STATE_DONE && consumed[index]) begin
        channel_state[index] = STATE_IDLE;
      end else begin
        channel_state[index] = partition_state[index];
      end
      channel_unread[index] = channel_state[index] != STATE_IDLE;
    end
  end

  // take AW, W and AR into their holding registers
  assign write_done = s_axil_bvalid & s_axil_bready;
  assign read_done = s_axil_rvalid & s_axil_rready;

  always_ff @(posedge clk) begin
    if (!register_reset_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      aw_full <= (aw_full & ~write_done) | (s_axil_awvalid & s_axil_awready);
      w_full <= (w_full & ~write_done) | (s_axil_wvalid & s_axil_wready);
      ar_full <= (ar_full & ~read_done) | (s_axil_arvalid & s_axil_arready);
      s_axil_awready <= ~((aw_full & ~write_done) | (s_axil_awvalid & s_axil_awready));
      s_axil_wready <= ~((w_full & ~write_done) | (s_axil_wvalid & s_axil_wready));
      s_axil_arready <= ~((ar_full & ~read_done) | (s_axil_arvalid & s_axil_arready));
    end
  end

  always_ff @(posedge clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      aw_address <= s_axil_awaddr[15:2];
    end
    if (s_axil_wvalid && s_axil_wready) begin
      w_data <= s_axil_wdata;
      w_strobe <= s_axil_wstrb;
    end
    if (s_axil_arvalid && s_axil_arready) begin
      ar_address <= s_axil_araddr[15:2];
    end
  end

  // decode the write
  assign write_map = aw_address[15:14] == 2'b10;
  assign write_register = (aw_address[15:10] == 6'b000100) & (aw_address[7:5] == 3'd0);
  assign write_channel = write_map ? aw_address[13:12] : aw_address[9:8];
  assign write_offset = aw_address[4:2];
  assign write_word = aw_address[3:2];
  assign write_state = channel_state[write_channel];

  assign strobe_mask = {{8{w_strobe[3]}}, {8{w_strobe[2]}}, {8{w_strobe[1]}}, {8{w_strobe[0]}}};
  assign control_value = w_data[2:0] & strobe_mask[2:0];
  assign map_length_value = (32'(map_length[write_channel]) & ~strobe_mask) | (w_data & strobe_mask);
  assign window_base_value = (window_base_stored[write_channel] & ~strobe_mask[9:1]) | (w_data[9:1] & strobe_mask[9:1]);
  assign window_length_value = (32'({window_length_stored[write_channel], 1'b0}) & ~strobe_mask) | (w_data & strobe_mask);

  assign multiple_commands = (control_value[0] & control_value[1]) | (control_value[0] & control_value[2]) | (control_value[1] & control_value[2]);
  assign start_allowed = (write_state == STATE_IDLE) | (write_state == STATE_DONE);
  assign window_end_half = 10'(window_base_stored[write_channel]) + 10'(window_length_stored[write_channel]);
  assign window_fits = window_end_half <= 10'd256;
  assign readback_allowed = (write_state == STATE_DONE) & ~readback_busy & ~readback_taken;

  // decode the read
  assign read_global = ar_address[15:4] == 12'h000;
  assign read_map = ar_address[15:14] == 2'b10;
  assign read_register = (ar_address[15:10] == 6'b000100) & (ar_address[7:5] == 3'd0);
  assign read_channel = read_map ? ar_address[13:12] : ar_address[9:8];
  assign read_offset = ar_address[4:2];
  assign read_word = ar_address[3:2];

  always_comb begin
    register_value = '0;
    if (read_global) begin
      case (read_word)
        2'd0: register_value = ID_VALUE;
        2'd1: register_value = {8'd0, 8'(LANE_DEPTH), 4'd0, 4'(CHANNELS), 8'(PROBE_BITS)};
        2'd2: register_value = {29'd0, readback_channel, readback_busy};
        default: register_value = '0;
      endcase
    end else if (read_register) begin
      case (read_offset)
        OFFSET_STATUS: begin
          register_value = {24'd0, window_error[read_channel], collision[read_channel], status_mask_overflow[read_channel],
                            status_overflow[read_channel], 2'd0, channel_state[read_channel]};
        end
        OFFSET_MAP_LENGTH: register_value = 32'(map_length[read_channel]);
        OFFSET_WINDOW_BASE: register_value = 32'({window_base_stored[read_channel], 1'b0});
        OFFSET_WINDOW_LENGTH: register_value = 32'({window_length_stored[read_channel], 1'b0});
        OFFSET_STEP_COUNT: begin
          if (readback_busy && readback_channel == read_channel) begin
            register_value = 32'(readback_step_total);
          end else if (kept[read_channel]) begin
            register_value = 32'(kept_step_count[read_channel]);
          end else begin
            register_value = 32'(partition_step_count[read_channel]);
          end
        end
        OFFSET_WORD_COUNT: begin
          if (readback_busy && readback_channel == read_channel) begin
            register_value = 32'(readback_word_total);
          end else if (kept[read_channel]) begin
            register_value = 32'(kept_word_count[read_channel]);
          end else begin
            register_value = 32'(partition_word_count[read_channel]);
          end
        end
        default: register_value = '0;
      endcase
    end
  end

  assign map_selected = map_data[read_channel];
  assign map_word = map_selected[32*read_word +: 32];

  // A start is taken at the arm edge where the partition shows CAPTURE and no core reset met it.
  assign start_taken = (port_state == PORT_ARM_WAIT) & (arm_count == '0) & arm_start
                       & (partition_state[active_channel] == STATE_CAPTURE) & ~start_reset_seen & core_ready;

  // While a start is on its way, the readback control drops its copy of the channel's last capture.
  assign start_sending = (port_state == PORT_SEND_WINDOW) | (port_state == PORT_SEND_START)
                         | ((port_state == PORT_ARM_WAIT) & arm_start);

  always_comb begin
    for (int index = 0; index < CHANNELS; index++) begin
      capture_starting[index] = start_sending & (active_channel == 2'(index));
    end
  end

  // Keep the sticky flags for STATUS. A partition flag that rises sets its copy. The start taken clears
  // the copy to the partition's flag, which the start cleared at the edge that shows CAPTURE. The
  // partition clears its flags under core_rst_n, and the copies stay.
  always_ff @(posedge clk) begin
    previous_overflow <= partition_overflow;
    previous_mask_overflow <= partition_mask_overflow;
  end

  always_ff @(posedge clk) begin
    if (!register_reset_n) begin
      status_overflow <= '0;
      status_mask_overflow <= '0;
    end else begin
      for (int index = 0; index < CHANNELS; index++) begin
        if (start_taken && active_channel == 2'(index)) begin
          status_overflow[index] <= partition_overflow[index];
          status_mask_overflow[index] <= partition_mask_overflow[index];
        end else begin
          status_overflow[index] <= status_overflow[index] | (partition_overflow[index] & ~previous_overflow[index]);
          status_mask_overflow[index] <= status_mask_overflow[index]
                                         | (partition_mask_overflow[index] & ~previous_mask_overflow[index]);
        end
      end
    end
  end

  // run one transaction at a time, a whole write ahead of a read
  always_ff @(posedge clk) begin
    if (!register_reset_n) begin
      port_state <= PORT_IDLE;
      arm_count <= '0;
      arm_start <= 1'b0;
      start_reset_seen <= 1'b0;
      active_channel <= '0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESPONSE_OKAY;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= RESPONSE_OKAY;
      s_axil_rdata <= '0;
      ctl_valid <= '0;
      ctl_addr <= CTL_COMMAND;
      ctl_wdata <= '0;
      window_load <= '0;
      window_error <= '0;
      map_enable <= '0;
      map_write <= 1'b0;
      map_entry <= '0;
      map_staging <= '0;
      readback_request <= 1'b0;
      readback_request_channel <= '0;
      for (int index = 0; index < CHANNELS; index++) begin
        map_length[index] <= 9'd256;
        window_base_stored[index] <= 9'd0;
        window_length_stored[index] <= 9'd256;
      end
    end else begin
      ctl_valid <= '0;
      window_load <= '0;
      map_enable <= '0;

      case (port_state)

        PORT_IDLE: begin
          if (aw_full && w_full) begin
            active_channel <= write_channel;
            port_state <= PORT_WRITE_RESPONSE;
            s_axil_bvalid <= 1'b1;
            s_axil_bresp <= RESPONSE_OKAY;

            if (write_register) begin
              case (write_offset)

                OFFSET_CONTROL: begin
                  if (multiple_commands) begin
                    s_axil_bresp <= RESPONSE_SLVERR;
                  end else if (control_value[0]) begin
                    if (!start_allowed) begin
                      s_axil_bresp <= RESPONSE_SLVERR;
                    end else if (!window_fits) begin
                      s_axil_bresp <= RESPONSE_SLVERR;
                      window_error[write_channel] <= 1'b1;
                    end else begin
                      s_axil_bvalid <= 1'b0;
                      window_error[write_channel] <= 1'b0;
                      if (core_ready_h) begin
                        window_load[write_channel] <= 1'b1;
                        ctl_valid[write_channel] <= 1'b1;
                        ctl_addr <= CTL_MAP_LENGTH;
                        ctl_wdata <= 10'(map_length[write_channel]);
                        port_state <= PORT_SEND_WINDOW;
                      end else begin
                        port_state <= PORT_START_WAIT;
                      end
                    end
                  end else if (control_value[1]) begin
                    if (write_state == STATE_CAPTURE) begin
                      s_axil_bvalid <= 1'b0;
                      ctl_valid[write_channel] <= 1'b1;
                      ctl_addr <= CTL_COMMAND;
                      ctl_wdata <= 10'd2;
                      arm_count <= ARM_BITS'(CTL_ARM_LATENCY - 1);
                      arm_start <= 1'b0;
                      port_state <= PORT_ARM_WAIT;
                    end
                  end else if (control_value[2]) begin
                    if (readback_allowed) begin
                      s_axil_bvalid <= 1'b0;
                      readback_request <= 1'b1;
                      readback_request_channel <= write_channel;
                      port_state <= PORT_READBACK_WAIT;
                    end else begin
                      s_axil_bresp <= RESPONSE_SLVERR;
                    end
                  end
                end

                OFFSET_MAP_LENGTH: begin
                  if (write_state == STATE_CAPTURE || map_length_value == 32'd0 || map_length_value > 32'd256) begin
                    s_axil_bresp <= RESPONSE_SLVERR;
                  end else begin
                    map_length[write_channel] <= map_length_value[8:0];
                  end
                end

                OFFSET_WINDOW_BASE: begin
                  if (write_state == STATE_CAPTURE) begin
                    s_axil_bresp <= RESPONSE_SLVERR;
                  end else begin
                    window_base_stored[write_channel] <= window_base_value;
                  end
                end

                // A length of 1 stores 0, so it is refused together with 0.
                OFFSET_WINDOW_LENGTH: begin
                  if (write_state == STATE_CAPTURE || window_length_value[31:1] == 31'd0 || window_length_value > 32'd512) begin
                    s_axil_bresp <= RESPONSE_SLVERR;
                  end else begin
                    window_length_stored[write_channel] <= window_length_value[9:1];
                  end
                end

                default: begin
                end

              endcase
            end else if (write_map) begin
              if (write_state == STATE_CAPTURE) begin
                s_axil_bresp <= RESPONSE_SLVERR;
              end else begin
                for (int word = 0; word < 4; word++) begin
                  for (int index = 0; index < 4; index++) begin
                    if (write_word == 2'(word) && w_strobe[index]) begin
                      map_staging[32*word + 8*index +: 8] <= w_data[8*index +: 8];
                    end
                  end
                end
                if (write_word == 2'd3) begin
                  s_axil_bvalid <= 1'b0;
                  map_enable[write_channel] <= 1'b1;
                  map_write <= 1'b1;
                  map_entry <= aw_address[11:4];
                  port_state <= PORT_MAP_WRITE;
                end
              end
            end

          end else if (ar_full) begin
            active_channel <= read_channel;
            if (read_map) begin
              if (channel_state[read_channel] == STATE_CAPTURE) begin
                s_axil_rvalid <= 1'b1;
                s_axil_rresp <= RESPONSE_SLVERR;
                s_axil_rdata <= '0;
                port_state <= PORT_READ_RESPONSE;
              end else begin
                map_enable[read_channel] <= 1'b1;
                map_write <= 1'b0;
                map_entry <= ar_address[11:4];
                port_state <= PORT_MAP_READ;
              end
            end else begin
              s_axil_rvalid <= 1'b1;
              s_axil_rresp <= RESPONSE_OKAY;
              s_axil_rdata <= register_value;
              port_state <= PORT_READ_RESPONSE;
            end
          end
        end

        // hold a start while the core logic is in reset
        PORT_START_WAIT: begin
          if (core_ready_h) begin
            window_load[active_channel] <= 1'b1;
            ctl_valid[active_channel] <= 1'b1;
            ctl_addr <= CTL_MAP_LENGTH;
            ctl_wdata <= 10'(map_length[active_channel]);
            port_state <= PORT_SEND_WINDOW;
          end
        end

        // forward the latched window length, then the start
        PORT_SEND_WINDOW: begin
          start_reset_seen <= ~core_ready;
          ctl_valid[active_channel] <= 1'b1;
          ctl_addr <= CTL_WINDOW_LENGTH;
          ctl_wdata <= {window_length_stored[active_channel], 1'b0};
          port_state <= PORT_SEND_START;
        end

        PORT_SEND_START: begin
          start_reset_seen <= start_reset_seen | ~core_ready;
          ctl_valid[active_channel] <= 1'b1;
          ctl_addr <= CTL_COMMAND;
          ctl_wdata <= 10'd1;
          arm_count <= ARM_BITS'(CTL_ARM_LATENCY - 1);
          arm_start <= 1'b1;
          port_state <= PORT_ARM_WAIT;
        end

        // Hold bvalid until the partition acts on the command. Every start that the partition takes shows
        // as CAPTURE at this edge. A start without it was dropped by the core reset, and one that a core
        // reset met on its way may have been ended by it, so both are sent again after the release.
        PORT_ARM_WAIT: begin
          start_reset_seen <= start_reset_seen | ~core_ready;
          if (arm_count == '0) begin
            if (arm_start && (partition_state[active_channel] != STATE_CAPTURE || start_reset_seen || !core_ready)) begin
              port_state <= PORT_START_WAIT;
            end else begin
              s_axil_bvalid <= 1'b1;
              s_axil_bresp <= RESPONSE_OKAY;
              port_state <= PORT_WRITE_RESPONSE;
            end
          end else begin
            arm_count <= arm_count - 1'b1;
          end
        end

        // wait until the readback control has taken the request
        PORT_READBACK_WAIT: begin
          if (readback_taken) begin
            readback_request <= 1'b0;
            s_axil_bvalid <= 1'b1;
            s_axil_bresp <= readback_accepted ? RESPONSE_OKAY : RESPONSE_SLVERR;
            port_state <= PORT_WRITE_RESPONSE;
          end
        end

        // The macro writes the entry on both clk_core edges of this clk_h cycle.
        PORT_MAP_WRITE: begin
          map_write <= 1'b0;
          s_axil_bvalid <= 1'b1;
          s_axil_bresp <= RESPONSE_OKAY;
          port_state <= PORT_WRITE_RESPONSE;
        end

        // The map register holds the entry one clk_h cycle after the read.
        PORT_MAP_READ: begin
          port_state <= PORT_MAP_READ_WAIT;
        end

        PORT_MAP_READ_WAIT: begin
          s_axil_rvalid <= 1'b1;
          s_axil_rresp <= RESPONSE_OKAY;
          s_axil_rdata <= map_word;
          port_state <= PORT_READ_RESPONSE;
        end

        PORT_WRITE_RESPONSE: begin
          if (s_axil_bready) begin
            s_axil_bvalid <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end

        PORT_READ_RESPONSE: begin
          if (s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end

        default: begin
          port_state <= PORT_IDLE;
        end

      endcase
    end
  end

  // hand the stored window to the capture window registers
  for (genvar index = 0; index < CHANNELS; index++) begin : gen_window
    assign window_base_half[index] = window_base_stored[index][7:0];
    assign window_length_half[index] = window_length_stored[index];
  end

endmodule
