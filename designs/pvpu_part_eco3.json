{
  "top": "pvpu_part",
  "files": [
    "build/eco3/src/rtl/pvpu_pkg.sv",
    "build/eco3/src/rtl/pvpu_clock_gate.sv",
    "build/eco3/src/rtl/pvpu_rf_macro.sv",
    "build/eco3/src/rtl/pvpu_part_rf.sv",
    "build/eco3/src/rtl/pvpu_booth_csa.sv",
    "build/eco3/src/rtl/pvpu_cmac.sv",
    "build/eco3/src/rtl/pvpu_scaler.sv",
    "build/eco3/src/rtl/pvpu_lane.sv",
    "build/eco3/src/rtl/pvpu_adder_tree.sv",
    "build/eco3/src/rtl/pvpu_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    }
  ],
  "reset": {
    "port": "srst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pvpu_tb",
    "files": [
      "build/eco3/src/rtl/pvpu_sync.sv",
      "build/eco3/src/rtl/pvpu_reset_sync.sv",
      "build/eco3/src/rtl/pvpu_fifo.sv",
      "build/eco3/src/rtl/pvpu_coef_macro.sv",
      "build/eco3/src/rtl/pvpu_coef_store.sv",
      "build/eco3/src/rtl/pvpu_op_decode.sv",
      "build/eco3/src/rtl/pvpu_sequencer.sv",
      "build/eco3/src/rtl/pvpu_strip.sv",
      "build/eco3/src/rtl/pvpu_win_wrap.sv",
      "build/eco3/src/rtl/pvpu_reduce.sv",
      "build/eco3/src/rtl/pvpu_handshake_apb.sv",
      "build/eco3/src/rtl/pvpu_handshake_core.sv",
      "build/eco3/src/rtl/pvpu_apb.sv",
      "build/eco3/src/rtl/pvpu_core_regs.sv",
      "build/eco3/src/rtl/pvpu_top.sv",
      "build/eco3/src/tb/pvpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco3/src/tests/cases"
    ],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload +cases=build/eco3/src/tests/cases",
      "+test=reset_core +cases=build/eco3/src/tests/cases",
      "+test=reset_apb +cases=build/eco3/src/tests/cases",
      "+test=reset_both +cases=build/eco3/src/tests/cases",
      "+test=backpressure +cases=build/eco3/src/tests/cases",
      "+test=coef_swap +cases=build/eco3/src/tests/cases",
      "+test=mixed_scale +cases=build/eco3/src/tests/cases",
      "+test=short_blocks +cases=build/eco3/src/tests/cases",
      "+test=lane_mask +cases=build/eco3/src/tests/cases",
      "+test=back_to_back +cases=build/eco3/src/tests/cases",
      "+test=random +seed=1 +cases=build/eco3/src/tests/cases",
      "+test=random +seed=2 +cases=build/eco3/src/tests/cases"
    ],
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": "build/eco3/src/model/pvpu_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/part/settings.tcl",
    "sdc": [
      "flow/sdc/pvpu_part_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A New Scalable DSP Architecture for System on Chip (SoC) Domains"
    ]
  }
}
