{
  "top": "cre_top",
  "files": [
    "rtl/cre_clock_gate.sv",
    "rtl/cre_sram_256x64.sv",
    "rtl/cre_ingest.sv",
    "rtl/cre_gram_lane.sv",
    "rtl/cre_gram.sv",
    "rtl/cre_tile_buffer.sv",
    "rtl/cre_fp_fma.sv",
    "rtl/cre_rsqrt_table.sv",
    "rtl/cre_fp_rsqrt.sv",
    "rtl/cre_fp_from_int.sv",
    "rtl/cre_fp_to_fixed.sv",
    "rtl/cre_solver.sv",
    "rtl/cre_stream_fifo.sv",
    "rtl/cre_synth_lane.sv",
    "rtl/cre_synth.sv",
    "rtl/cre_status.sv",
    "rtl/cre_regs.sv",
    "rtl/cre_top.sv"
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
      "tb/cre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=framing +seed=2",
      "+test=numerics",
      "+test=numerics +case=rounding",
      "+test=config +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=halfrate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cre_model.py",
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