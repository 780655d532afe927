{
  "top": "margaret_mfnr",
  "files": [
    "build/coarse_resync/src/rtl/lib/*.sv",
    "build/coarse_resync/src/rtl/tile/*.sv",
    "build/coarse_resync/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "apb_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "margaret_mfnr_tb",
    "files": [
      "build/coarse_resync/src/tb/margaret_mfnr_bench_pkg.sv",
      "build/coarse_resync/src/tb/stream_source.sv",
      "build/coarse_resync/src/tb/margaret_mfnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/coarse_resync/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frame_counts",
      "+test=backpressure +seed=3",
      "+test=gaps +seed=5",
      "+test=pixel_reset +seed=7",
      "+test=apb_reset +seed=11",
      "+test=both_resets +seed=13",
      "+test=bursts",
      "+test=directed",
      "+test=commit_sweep +seed=17",
      "+test=scan +seed=19",
      "+test=saturated +seed=23"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/coarse_resync/src/model/mfnr_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "merge_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/margaret_mfnr.func.sdc",
      "constraints/margaret_mfnr.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quads_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
