{
  "top": "cre_top",
  "files": [
    "build/metal/src/rtl/cre_clock_gate.sv",
    "build/metal/src/rtl/cre_sram_256x64.sv",
    "build/metal/src/rtl/cre_ingest.sv",
    "build/metal/src/rtl/cre_gram_lane.sv",
    "build/metal/src/rtl/cre_gram.sv",
    "build/metal/src/rtl/cre_tile_buffer.sv",
    "build/metal/src/rtl/cre_fp_fma.sv",
    "build/metal/src/rtl/cre_rsqrt_table.sv",
    "build/metal/src/rtl/cre_fp_rsqrt.sv",
    "build/metal/src/rtl/cre_fp_from_int.sv",
    "build/metal/src/rtl/cre_fp_to_fixed.sv",
    "build/metal/src/rtl/cre_solver.sv",
    "build/metal/src/rtl/cre_stream_fifo.sv",
    "build/metal/src/rtl/cre_synth_lane.sv",
    "build/metal/src/rtl/cre_synth.sv",
    "build/metal/src/rtl/cre_status.sv",
    "build/metal/src/rtl/cre_regs.sv",
    "build/metal/src/rtl/cre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "clk_reg",
      "period_ns": 1.904,
      "target_ns": 1.904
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
      "build/metal/src/tb/cre_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/metal/src/tests/cases",
      "+test=backpressure +seed=1 +cases=build/metal/src/tests/cases",
      "+test=framing +seed=2 +cases=build/metal/src/tests/cases",
      "+test=numerics +cases=build/metal/src/tests/cases",
      "+test=config +seed=3 +cases=build/metal/src/tests/cases",
      "+test=reset_core +seed=4 +cases=build/metal/src/tests/cases",
      "+test=reset_reg +cases=build/metal/src/tests/cases",
      "+test=reset_both +cases=build/metal/src/tests/cases",
      "+test=halfrate +cases=build/metal/src/tests/cases",
      "+test=peak +cases=build/metal/src/tests/cases",
      "+test=peak_stall +seed=5 +cases=build/metal/src/tests/cases",
      "+test=metal +seed=6 +cases=build/metal/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/metal/src/model/cre_model.py",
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
