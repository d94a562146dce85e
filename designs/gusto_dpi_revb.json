{
  "top": "gusto_dpi",
  "files": [
    "build/revb/rtl/gusto_pkg.sv",
    "build/revb/rtl/gusto_ahb_slave.sv",
    "build/revb/rtl/gusto_bit_window.sv",
    "build/revb/rtl/gusto_class_map.sv",
    "build/revb/rtl/gusto_clock_gate.sv",
    "build/revb/rtl/gusto_command_queue.sv",
    "build/revb/rtl/gusto_copy_unit.sv",
    "build/revb/rtl/gusto_core_regs.sv",
    "build/revb/rtl/gusto_credit_select.sv",
    "build/revb/rtl/gusto_dispatcher.sv",
    "build/revb/rtl/gusto_dpi.sv",
    "build/revb/rtl/gusto_engine.sv",
    "build/revb/rtl/gusto_engine_ctrl.sv",
    "build/revb/rtl/gusto_event_build.sv",
    "build/revb/rtl/gusto_event_fifo.sv",
    "build/revb/rtl/gusto_event_merge.sv",
    "build/revb/rtl/gusto_header_strip.sv",
    "build/revb/rtl/gusto_history.sv",
    "build/revb/rtl/gusto_huffman_decoder.sv",
    "build/revb/rtl/gusto_inflate.sv",
    "build/revb/rtl/gusto_ingress_buffer.sv",
    "build/revb/rtl/gusto_input_buffer.sv",
    "build/revb/rtl/gusto_matcher.sv",
    "build/revb/rtl/gusto_recent_buffer.sv",
    "build/revb/rtl/gusto_reg_crossing_core.sv",
    "build/revb/rtl/gusto_reg_crossing_fabric.sv",
    "build/revb/rtl/gusto_reset_sync.sv",
    "build/revb/rtl/gusto_scan.sv",
    "build/revb/rtl/gusto_skip_select.sv",
    "build/revb/rtl/gusto_sram_128x64.sv",
    "build/revb/rtl/gusto_sram_256x256.sv",
    "build/revb/rtl/gusto_symbol_resolve.sv",
    "build/revb/rtl/gusto_sync.sv",
    "build/revb/rtl/gusto_table_build.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gusto_dpi_tb",
    "files": [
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
    "plusargs": [
      "+test=workload +revision=B",
      "+test=formats +revision=B",
      "+test=copies +revision=B",
      "+test=interleave +revision=B",
      "+test=random1 +revision=B",
      "+test=random2 +revision=B",
      "+test=core_reset +revision=B",
      "+test=fabric_reset +revision=B",
      "+test=both_resets +revision=B",
      "+test=registers +revision=B",
      "+test=copy_rate +revision=B",
      "+test=busy_status +revision=B"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gusto_model/__init__.py",
  "macros": [
    "gusto_engine",
    "fakeram7_256x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gusto_dpi/config.mk",
    "sdc": [
      "flow/gusto_dpi/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_skip_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
