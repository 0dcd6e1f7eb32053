{
  "top": "swe_top",
  "files": [
    "build/b0/rtl/common/*.sv",
    "build/b0/rtl/mem/*.sv",
    "build/b0/rtl/slice/*.sv",
    "build/b0/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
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
    "top": "swe_tb",
    "files": [
      "macros/*.v",
      "tb/swe_bench_pkg.sv",
      "tb/swe_tb_*.sv",
      "tb/swe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=b0_snoop",
      "+test=b0_flag",
      "+test=b0_flag_clear",
      "+test=b0_reset",
      "+test=b0_ecc",
      "+test=b0_apb",
      "+test=collision",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=full_table"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/swe_ref.py",
  "macros": [
    "swe_slice",
    "fakeram_32x46",
    "fakeram7_64x28",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/swe_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_swaps_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
