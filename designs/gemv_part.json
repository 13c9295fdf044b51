{
  "top": "gemv_part",
  "files": ["rtl/common/*.sv", "rtl/part/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "gemv_tb",
    "files": ["rtl/top/*.sv", "tb/gemv_model.sv", "tb/gemv_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": ["+test=workload", "+test=sparse", "+test=lanes", "+test=short_vector", "+test=stalls",
                  "+test=core_reset", "+test=fabric_reset", "+test=index_busy", "+test=bist", "+test=prefetch",
                  "+test=scan +chains=build/gemv_part/scan_chains_bench.txt"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/gemv_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/gemv_part.cfg.tcl", "sdc": ["constraints/gemv_part.sdc"]},
  "goal": {"figure": "bench_tile_interval", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
