{
  "top": "sdm_slice",
  "files": [
    "build/eco2/src/rtl/sdm_apb_regs.sv",
    "build/eco2/src/rtl/sdm_clear.sv",
    "build/eco2/src/rtl/sdm_clock_gate.sv",
    "build/eco2/src/rtl/sdm_config.sv",
    "build/eco2/src/rtl/sdm_core_config.sv",
    "build/eco2/src/rtl/sdm_count_select.sv",
    "build/eco2/src/rtl/sdm_count_store.sv",
    "build/eco2/src/rtl/sdm_decided_bits.sv",
    "build/eco2/src/rtl/sdm_delay_line.sv",
    "build/eco2/src/rtl/sdm_handshake_receive.sv",
    "build/eco2/src/rtl/sdm_handshake_send.sv",
    "build/eco2/src/rtl/sdm_input.sv",
    "build/eco2/src/rtl/sdm_lane_sum.sv",
    "build/eco2/src/rtl/sdm_log2.sv",
    "build/eco2/src/rtl/sdm_output.sv",
    "build/eco2/src/rtl/sdm_quantize.sv",
    "build/eco2/src/rtl/sdm_ram_128x64.sv",
    "split/rtl/sdm_ram_2048x39.sv",
    "build/eco2/src/rtl/sdm_ram_256x64.sv",
    "build/eco2/src/rtl/sdm_refresh.sv",
    "build/eco2/src/rtl/sdm_reset_sync.sv",
    "build/eco2/src/rtl/sdm_scale.sv",
    "build/eco2/src/rtl/sdm_sync2.sv",
    "build/eco2/src/rtl/sdm_table.sv",
    "build/eco2/src/rtl/sdm_table_write.sv",
    "build/eco2/src/rtl/sdm_window.sv",
    "build/eco2/src/rtl/sdm_slice.sv"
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
      "build/eco2/src/tb/sdm_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases",
      "build/eco2/src/tb/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco2/src/tests/cases",
      "+test=reset_core +cases=build/eco2/src/tests/cases",
      "+test=reset_apb +cases=build/eco2/src/tests/cases",
      "+test=reset_both +cases=build/eco2/src/tests/cases",
      "+test=delay +cases=build/eco2/src/tests/cases",
      "+test=pilots +cases=build/eco2/src/tests/cases",
      "+test=saturation +cases=build/eco2/src/tests/cases",
      "+test=load_refresh +cases=build/eco2/src/tests/cases",
      "+test=neighbor +cases=build/eco2/src/tests/cases",
      "+test=retune +cases=build/eco2/src/tests/cases",
      "+test=startup +cases=build/eco2/src/tests/cases",
      "+test=bench_selftest +cases=build/eco2/src/tb/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/src/model/core.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram_512x8"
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
