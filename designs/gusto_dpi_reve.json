{
  "top": "gusto_dpi",
  "files": [
    "rtl/gusto_pkg.sv",
    "rtl/gusto_ahb_slave.sv",
    "rtl/reve/gusto_bit_window.sv",
    "rtl/reve/gusto_class_map.sv",
    "rtl/gusto_clock_gate.sv",
    "rtl/gusto_command_queue.sv",
    "rtl/reve/gusto_copy_unit.sv",
    "rtl/reve/gusto_core_regs.sv",
    "rtl/reve/gusto_dispatcher.sv",
    "rtl/reve/gusto_dpi.sv",
    "rtl/revd/gusto_engine.sv",
    "rtl/reve/gusto_engine_ctrl.sv",
    "rtl/gusto_event_build.sv",
    "rtl/reve/gusto_event_fifo.sv",
    "rtl/reve/gusto_event_merge.sv",
    "rtl/gusto_header_strip.sv",
    "rtl/revd/gusto_history.sv",
    "rtl/reve/gusto_huffman_decoder.sv",
    "rtl/reve/gusto_inflate.sv",
    "rtl/reve/gusto_ingress_buffer.sv",
    "rtl/reve/gusto_input_buffer.sv",
    "rtl/reve/gusto_matcher.sv",
    "rtl/gusto_recent_buffer.sv",
    "rtl/gusto_reg_crossing_core.sv",
    "rtl/gusto_reg_crossing_fabric.sv",
    "rtl/gusto_reset_sync.sv",
    "rtl/revd/gusto_scan.sv",
    "rtl/gusto_sram_128x64.sv",
    "rtl/gusto_sram_256x256.sv",
    "rtl/gusto_symbol_resolve.sv",
    "rtl/gusto_sync.sv",
    "rtl/reve/gusto_table_build.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "+test=workload +revision=C",
      "+test=formats +revision=C",
      "+test=copies +revision=C",
      "+test=interleave +revision=C",
      "+test=random1 +revision=C",
      "+test=random2 +revision=C",
      "+test=core_reset +revision=C",
      "+test=fabric_reset +revision=C",
      "+test=both_resets +revision=C",
      "+test=registers +revision=C",
      "+test=copy_rate +revision=C",
      "+test=busy_status +revision=C"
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
    "config": "flow/gusto_dpi_reve/config.mk",
    "sdc": [
      "flow/gusto_dpi_reve/func.sdc"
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
