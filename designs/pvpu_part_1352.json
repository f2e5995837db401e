{
  "top": "pvpu_part",
  "files": [
    "rtl/pvpu_pkg.sv",
    "rtl/pvpu_clock_gate.sv",
    "rtl/pvpu_rf_macro.sv",
    "rtl/pvpu_part_rf.sv",
    "rtl/pvpu_booth_csa.sv",
    "rtl/pvpu_cmac.sv",
    "rtl/pvpu_scaler.sv",
    "rtl/pvpu_lane.sv",
    "rtl/pvpu_adder_tree.sv",
    "rtl/pvpu_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7398,
      "target_ns": 0.7398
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
      "rtl/pvpu_sync.sv",
      "rtl/pvpu_reset_sync.sv",
      "rtl/pvpu_fifo.sv",
      "rtl/pvpu_coef_macro.sv",
      "rtl/pvpu_coef_store.sv",
      "rtl/pvpu_op_decode.sv",
      "rtl/pvpu_sequencer.sv",
      "rtl/pvpu_strip.sv",
      "rtl/pvpu_win_wrap.sv",
      "rtl/pvpu_reduce.sv",
      "rtl/pvpu_handshake_apb.sv",
      "rtl/pvpu_handshake_core.sv",
      "rtl/pvpu_apb.sv",
      "rtl/pvpu_core_regs.sv",
      "rtl/pvpu_top.sv",
      "tb/pvpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=backpressure",
      "+test=coef_swap",
      "+test=mixed_scale",
      "+test=short_blocks",
      "+test=lane_mask",
      "+test=back_to_back",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": "model/pvpu_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/part/settings.tcl",
    "sdc": [
      "flow/sdc/pvpu_part_func_1352.sdc"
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
