{
  "top": "swe_slice",
  "files": [
    "build/b0/rtl/common/swe_clock_gate.sv",
    "build/b0/rtl/mem/*.sv",
    "build/b0/rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "swe_tb",
    "files": [
      "build/b0/rtl/common/swe_sync.sv",
      "build/b0/rtl/top/*.sv",
      "macros/*.v",
      "tb/swe_bench_pkg.sv",
      "tb/swe_tb_*.sv",
      "tb/swe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
    "fakeram_32x46",
    "fakeram7_64x28",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/swe_slice.sdc"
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
