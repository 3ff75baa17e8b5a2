{
  "top": "cre_top",
  "files": [
    "build/peak/src/rtl/cre_clock_gate.sv",
    "build/peak/src/rtl/cre_sram_256x64.sv",
    "build/peak/src/rtl/cre_ingest.sv",
    "build/peak/src/rtl/cre_gram_lane.sv",
    "build/peak/src/rtl/cre_gram.sv",
    "build/peak/src/rtl/cre_tile_buffer.sv",
    "build/peak/src/rtl/cre_fp_fma.sv",
    "build/peak/src/rtl/cre_rsqrt_table.sv",
    "build/peak/src/rtl/cre_fp_rsqrt.sv",
    "build/peak/src/rtl/cre_fp_from_int.sv",
    "build/peak/src/rtl/cre_fp_to_fixed.sv",
    "build/peak/src/rtl/cre_solver.sv",
    "build/peak/src/rtl/cre_stream_fifo.sv",
    "build/peak/src/rtl/cre_synth_lane.sv",
    "build/peak/src/rtl/cre_synth.sv",
    "build/peak/src/rtl/cre_status.sv",
    "build/peak/src/rtl/cre_regs.sv",
    "build/peak/src/rtl/cre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_reg",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cre_tb",
    "files": [
      "build/peak/src/tb/cre_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/peak/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/peak/src/tests/cases",
      "+test=backpressure +seed=1 +cases=build/peak/src/tests/cases",
      "+test=framing +seed=2 +cases=build/peak/src/tests/cases",
      "+test=numerics +cases=build/peak/src/tests/cases",
      "+test=numerics +case=rounding +cases=build/peak/src/tests/cases",
      "+test=config +seed=3 +cases=build/peak/src/tests/cases",
      "+test=reset_core +seed=4 +cases=build/peak/src/tests/cases",
      "+test=reset_reg +cases=build/peak/src/tests/cases",
      "+test=reset_both +cases=build/peak/src/tests/cases",
      "+test=halfrate +cases=build/peak/src/tests/cases",
      "+test=peak +cases=build/peak/src/tests/cases",
      "+test=peak_stall +seed=5 +cases=build/peak/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/peak/src/model/cre_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/cre_func.sdc",
      "constraints/cre_shift.sdc"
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
