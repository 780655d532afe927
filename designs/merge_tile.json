{
  "top": "merge_tile",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "margaret_mfnr_tb",
    "instance": "dut.u_tile0",
    "files": [
      "rtl/lib/bit_synchronizer.sv",
      "rtl/lib/reset_synchronizer.sv",
      "rtl/lib/sram_1r1w_128x64.sv",
      "rtl/lib/sram_1r1w_64x64.sv",
      "rtl/top/*.sv",
      "tb/margaret_mfnr_bench_pkg.sv",
      "tb/stream_source.sv",
            "tb/margaret_mfnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames1",
      "+test=frames5",
      "+test=backpressure +seed=3",
      "+test=gaps +seed=5",
      "+test=pixel_reset +seed=7",
      "+test=apb_reset +seed=11",
      "+test=both_resets +seed=13",
      "+test=bursts",
      "+test=directed",
      "+test=commit_sweep +seed=17",
      "+test=scan +seed=19"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mfnr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/merge_tile.func.sdc",
      "constraints/merge_tile.shift.sdc"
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
