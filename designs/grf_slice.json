{
  "top": "grf_slice",
  "files": [
    "rtl/grf_clock_gate.v",
    "rtl/grf_sram_256x32.v",
    "rtl/grf_bank.v",
    "rtl/grf_request.v",
    "rtl/grf_tag_table.v",
    "rtl/grf_wb_buffer.v",
    "rtl/grf_arbiter.v",
    "rtl/grf_collector.v",
    "rtl/grf_dispatch.v",
    "rtl/grf_spill_fifo.v",
    "rtl/grf_fill_buffer.v",
    "rtl/grf_slice.v"
  ],
  "inc": ["rtl"],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "monza_grf_tb",
    "files": [
      "rtl/grf_reset_sync.v",
      "rtl/grf_first_set.v",
      "rtl/grf_sched_in.v",
      "rtl/grf_issue.v",
      "rtl/grf_residency.v",
      "rtl/grf_engine.v",
      "rtl/grf_l1_port.v",
      "rtl/grf_spill_bus.v",
      "rtl/grf_fill_bus.v",
      "rtl/grf_events.v",
      "rtl/grf_lockstep.v",
      "rtl/grf_wb_tap.v",
      "rtl/monza_grf.v",
      "tb/grf_model.sv",
      "tb/grf_bench.sv",
      "tb/monza_grf_tb.sv"
    ],
    "inc": ["rtl"],
    "data": [],
    "instance": "dut.u_slice0",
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
  "macros": ["fakeram7_256x32"],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "bench_read_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
