{
  "top": "ieper_dpe",
  "files": [
    "rtl/dpe_clock_gate.sv",
    "rtl/dpe_sram_256x128.sv",
    "rtl/dpe_sad_lane.sv",
    "rtl/dpe_sad_array.sv",
    "rtl/dpe_grad_reader.sv",
    "rtl/dpe_matcher.sv",
    "rtl/dpe_band_writer.sv",
    "rtl/dpe_bank_ctrl.sv",
    "rtl/dpe_sequencer.sv",
    "rtl/dpe_cross_check.sv",
    "rtl/dpe_luma_transfer.sv",
    "rtl/dpe_regs.sv",
    "rtl/ieper_dpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "reg_clk",
      "period_ns": 1.6666,
      "target_ns": 1.6666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ieper_dpe_tb",
    "files": [
      "tb/ieper_dpe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=backpressure +seed=3",
      "+test=skew",
      "+test=regs_midframe",
      "+test=width_change",
      "+test=line_errors",
      "+test=sof_midband",
      "+test=arith",
      "+test=axil",
      "+test=frames_ahead"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dpe.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
