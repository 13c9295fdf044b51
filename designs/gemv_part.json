{
  "top": "gemv_part",
  "files": ["rtl/common/*.sv", "rtl/part/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "gemv_tb",
    "files": ["rtl/top/*.sv", "tb/gemv_model.sv", "tb/gemv_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": ["+test=workload +period_ns=1.0", "+test=sparse +period_ns=1.0", "+test=lanes +period_ns=1.0", "+test=short_vector +period_ns=1.0", "+test=stalls,result_rate +period_ns=1.0",
                  "+test=core_reset +period_ns=1.0", "+test=fabric_reset +period_ns=1.0", "+test=index_busy +period_ns=1.0", "+test=bist,bist_back_to_back +period_ns=1.0", "+test=prefetch +period_ns=1.0",
                  "+test=scan +chains=build/gemv_part/scan_chains_bench.txt +period_ns=1.0"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/gemv_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/gemv_part.cfg.tcl", "sdc": ["constraints/gemv_part.sdc"]},
  "goal": {"figure": "bench_tile_interval", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
