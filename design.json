{
  "top": "sdm_slice",
  "files": [
    "rtl/sdm_apb_regs.sv",
    "rtl/sdm_clear.sv",
    "rtl/sdm_clock_gate.sv",
    "rtl/sdm_config.sv",
    "rtl/sdm_core_config.sv",
    "rtl/sdm_count_select.sv",
    "rtl/sdm_count_store.sv",
    "rtl/sdm_decided_bits.sv",
    "rtl/sdm_delay_line.sv",
    "rtl/sdm_handshake_receive.sv",
    "rtl/sdm_handshake_send.sv",
    "rtl/sdm_input.sv",
    "rtl/sdm_lane_sum.sv",
    "rtl/sdm_log2.sv",
    "rtl/sdm_output.sv",
    "rtl/sdm_quantize.sv",
    "rtl/sdm_ram_128x64.sv",
    "rtl/sdm_ram_2048x39.sv",
    "rtl/sdm_ram_256x64.sv",
    "rtl/sdm_refresh.sv",
    "rtl/sdm_reset_sync.sv",
    "rtl/sdm_scale.sv",
    "rtl/sdm_sync2.sv",
    "rtl/sdm_table.sv",
    "rtl/sdm_table_write.sv",
    "rtl/sdm_window.sv",
    "rtl/sdm_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "apb_pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sdm_slice_tb",
    "files": [
      "tb/sdm_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=delay",
      "+test=pilots",
      "+test=saturation",
      "+test=load_refresh",
      "+test=neighbor",
      "+test=retune",
      "+test=startup",
      "+test=bench_selftest"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/core.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/sdm_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
