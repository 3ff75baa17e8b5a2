{
  "top": "cre_top",
  "files": [
    "build/power/src/rtl/cre_clock_gate.sv",
    "build/power/src/rtl/cre_sram_256x64.sv",
    "build/power/src/rtl/cre_ingest.sv",
    "build/power/src/rtl/cre_gram_lane.sv",
    "build/power/src/rtl/cre_gram.sv",
    "build/power/src/rtl/cre_tile_buffer.sv",
    "build/power/src/rtl/cre_fp_fma.sv",
    "build/power/src/rtl/cre_rsqrt_table.sv",
    "build/power/src/rtl/cre_fp_rsqrt.sv",
    "build/power/src/rtl/cre_fp_from_int.sv",
    "build/power/src/rtl/cre_fp_to_fixed.sv",
    "build/power/src/rtl/cre_solver.sv",
    "build/power/src/rtl/cre_stream_fifo.sv",
    "build/power/src/rtl/cre_synth_lane.sv",
    "build/power/src/rtl/cre_synth.sv",
    "build/power/src/rtl/cre_status.sv",
    "build/power/src/rtl/cre_regs.sv",
    "build/power/src/rtl/cre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 2.0,
      "target_ns": 2.0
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
      "build/power/src/tb/cre_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/power/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/power/src/tests/cases",
      "+test=backpressure +seed=1 +cases=build/power/src/tests/cases",
      "+test=framing +seed=2 +cases=build/power/src/tests/cases",
      "+test=numerics +cases=build/power/src/tests/cases",
      "+test=config +seed=3 +cases=build/power/src/tests/cases",
      "+test=reset_core +seed=4 +cases=build/power/src/tests/cases",
      "+test=reset_reg +cases=build/power/src/tests/cases",
      "+test=reset_both +cases=build/power/src/tests/cases",
      "+test=halfrate +cases=build/power/src/tests/cases",
      "+test=peak +cases=build/power/src/tests/cases",
      "+test=peak_stall +seed=5 +cases=build/power/src/tests/cases",
      "+test=metal +seed=6 +cases=build/power/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/power/src/model/cre_model.py",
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
