{
  "top": "gemv_engine",
  "files": [
    "rtl/common/*.sv",
    "rtl/part/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "test_clk0",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "test_clk1",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "test_clk2",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "test_clk3",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gemv_tb",
    "files": [
      "tb/gemv_model.sv",
      "tb/gemv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=1.0",
      "+test=sparse +period_ns=1.0",
      "+test=lanes +period_ns=1.0",
      "+test=short_vector +period_ns=1.0",
      "+test=stalls,result_rate +period_ns=1.0",
      "+test=core_reset,fabric_reset +period_ns=1.0",
      "+test=index_busy,bist,bist_back_to_back +period_ns=1.0",
      "+test=prefetch +period_ns=1.0",
      "+test=tile_count +period_ns=1.0",
      "+test=vector_length +period_ns=1.0",
      "+test=scan +chains=build/gemv_engine/scan_chains_bench.txt +period_ns=1.0",
      "+test=scan +pattern=alternate +chains=build/gemv_engine/scan_chains_bench.txt +period_ns=1.0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/gemv_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "gemv_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gemv_engine.cfg.tcl",
    "sdc": [
      "constraints/gemv_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
