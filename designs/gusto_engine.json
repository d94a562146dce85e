{
  "top": "gusto_engine",
  "files": [
    "rtl/gusto_pkg.sv",
    "rtl/gusto_bit_window.sv",
    "rtl/gusto_class_map.sv",
    "rtl/gusto_clock_gate.sv",
    "rtl/gusto_command_queue.sv",
    "rtl/gusto_copy_unit.sv",
    "rtl/gusto_engine.sv",
    "rtl/gusto_engine_ctrl.sv",
    "rtl/gusto_event_build.sv",
    "rtl/gusto_event_fifo.sv",
    "rtl/gusto_header_strip.sv",
    "rtl/gusto_history.sv",
    "rtl/gusto_huffman_decoder.sv",
    "rtl/gusto_inflate.sv",
    "rtl/gusto_input_buffer.sv",
    "rtl/gusto_matcher.sv",
    "rtl/gusto_recent_buffer.sv",
    "rtl/gusto_scan.sv",
    "rtl/gusto_skip_select.sv",
    "rtl/gusto_sram_128x64.sv",
    "rtl/gusto_sram_256x256.sv",
    "rtl/gusto_symbol_resolve.sv",
    "rtl/gusto_sync.sv",
    "rtl/gusto_table_build.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gusto_dpi_tb",
    "files": [
      "rtl/gusto_ahb_slave.sv",
      "rtl/gusto_core_regs.sv",
      "rtl/gusto_credit_select.sv",
      "rtl/gusto_dispatcher.sv",
      "rtl/gusto_dpi.sv",
      "rtl/gusto_event_merge.sv",
      "rtl/gusto_ingress_buffer.sv",
      "rtl/gusto_reg_crossing_core.sv",
      "rtl/gusto_reg_crossing_fabric.sv",
      "rtl/gusto_reset_sync.sv",
      "tb/gusto_ahb_master.sv",
      "tb/gusto_stream_driver.sv",
      "tb/gusto_event_checker.sv",
      "tb/gusto_dpi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=copies",
      "+test=interleave",
      "+test=random1",
      "+test=random2",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=registers",
      "+test=copy_rate",
      "+test=busy_status"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gusto_model/__init__.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gusto_engine/config.mk",
    "sdc": [
      "flow/gusto_engine/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
