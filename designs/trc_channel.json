{
  "top": "trc_channel",
  "files": [
    "rtl/trc_pkg.sv",
    "rtl/trc_clock_gate.sv",
    "rtl/trc_divider.sv",
    "rtl/trc_channel_control.sv",
    "rtl/trc_delay_line.sv",
    "rtl/trc_map_request.sv",
    "rtl/trc_prefix_count.sv",
    "rtl/trc_compress_network.sv",
    "rtl/trc_mask_compactor.sv",
    "rtl/trc_change_coder.sv",
    "rtl/trc_packer.sv",
    "rtl/trc_lane_fifo.sv",
    "rtl/trc_write_fifo.sv",
    "rtl/trc_capture_descriptor.sv",
    "rtl/trc_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "h_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "macros": [],
  "bench": {
    "top": "trc_tb",
    "files": [
      "rtl/trc_clock_mux.sv",
      "rtl/trc_reset_input.sv",
      "rtl/trc_sram_256x64.sv",
      "rtl/trc_sram_256x128.sv",
      "rtl/trc_probe_map.sv",
      "rtl/trc_bank.sv",
      "rtl/trc_capture_window.sv",
      "rtl/trc_eval_port.sv",
      "rtl/trc_register_port.sv",
      "rtl/trc_readback_control.sv",
      "rtl/trc_readback_reader.sv",
      "rtl/trc_decompressor.sv",
      "rtl/trc_stream_port.sv",
      "rtl/trc_top.sv",
      "tb/trc_tb_pkg.sv",
      "tb/trc_tb_clock.sv",
      "tb/trc_tb_axil_master.sv",
      "tb/trc_tb_stream_sink.sv",
      "tb/trc_tb_eval_agent.sv",
      "tb/trc_tb_case.sv",
      "tb/trc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_ch0",
    "plusargs": [
      "+test=workload",
      "+test=overload",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=axis_reset",
      "+test=block_reset",
      "+test=window_end",
      "+test=collision",
      "+test=registers",
      "+test=basic",
      "+test=boundaries",
      "+test=clocking"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trc_model.py",
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
