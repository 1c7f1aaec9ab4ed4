{
  "top": "monza_grf",
  "files": ["rtl/*.v"],
  "inc": ["rtl"],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "monza_grf_tb",
    "files": ["tb/grf_model.sv", "tb/grf_bench.sv", "tb/monza_grf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=operands",
      "+test=writeback",
      "+test=residency",
      "+test=fill_start",
      "+test=resets +seed=3",
      "+test=reset_fill",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/grf_model.sv",
  "macros": ["fakeram7_256x32", "grf_slice"],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "bench_cycles_per_1000_instructions", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
