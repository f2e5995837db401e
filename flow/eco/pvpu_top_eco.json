{
  "top": "pvpu_top",
  "files": [
    "build/eco/src/rtl/pvpu_pkg.sv",
    "build/eco/src/rtl/pvpu_clock_gate.sv",
    "build/eco/src/rtl/pvpu_rf_macro.sv",
    "build/eco/src/rtl/pvpu_part_rf.sv",
    "build/eco/src/rtl/pvpu_booth_csa.sv",
    "build/eco/src/rtl/pvpu_cmac.sv",
    "build/eco/src/rtl/pvpu_scaler.sv",
    "build/eco/src/rtl/pvpu_lane.sv",
    "build/eco/src/rtl/pvpu_adder_tree.sv",
    "build/eco/src/rtl/pvpu_part.sv",
    "build/eco/src/rtl/pvpu_sync.sv",
    "build/eco/src/rtl/pvpu_reset_sync.sv",
    "build/eco/src/rtl/pvpu_fifo.sv",
    "build/eco/src/rtl/pvpu_coef_macro.sv",
    "build/eco/src/rtl/pvpu_coef_store.sv",
    "build/eco/src/rtl/pvpu_op_decode.sv",
    "build/eco/src/rtl/pvpu_sequencer.sv",
    "build/eco/src/rtl/pvpu_strip.sv",
    "build/eco/src/rtl/pvpu_win_wrap.sv",
    "build/eco/src/rtl/pvpu_reduce.sv",
    "build/eco/src/rtl/pvpu_handshake_apb.sv",
    "build/eco/src/rtl/pvpu_handshake_core.sv",
    "build/eco/src/rtl/pvpu_apb.sv",
    "build/eco/src/rtl/pvpu_core_regs.sv",
    "build/eco/src/rtl/pvpu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pvpu_tb",
    "files": [
      "build/eco/src/tb/pvpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=reset_core +cases=build/eco/src/tests/cases",
      "+test=reset_apb +cases=build/eco/src/tests/cases",
      "+test=reset_both +cases=build/eco/src/tests/cases",
      "+test=backpressure +cases=build/eco/src/tests/cases",
      "+test=coef_swap +cases=build/eco/src/tests/cases",
      "+test=mixed_scale +cases=build/eco/src/tests/cases",
      "+test=short_blocks +cases=build/eco/src/tests/cases",
      "+test=lane_mask +cases=build/eco/src/tests/cases",
      "+test=back_to_back +cases=build/eco/src/tests/cases",
      "+test=random +seed=1 +cases=build/eco/src/tests/cases",
      "+test=random +seed=2 +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/pvpu_model.py",
  "macros": [
    "pvpu_part",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "flow/sdc/pvpu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_output",
    "claimed": 10.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A New Scalable DSP Architecture for System on Chip (SoC) Domains"
    ]
  }
}
