{
  "top": "voq_quad",
  "files": ["rtl/common/*.v", "rtl/port/*.v", "rtl/quad/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.7111, "target_ns": 0.7111},
    {"port": "clk_reg", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "voq_quad_tb",
    "files": ["tb/voq_upset_pkg.sv", "tb/voq_model_pkg.sv", "tb/voq_agents_pkg.sv", "tb/voq_quad_harness.sv", "tb/voq_quad_tb.sv"],
    "inc": [],
    "defines": ["BENCH_UPSETS"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=errors", "+test=registers", "+test=resets", "+test=link_dequeue,credit_held", "+test=line_rate", "+test=fill", "+test=fairness", "+test=protocol", "+test=reset_transfer", "+test=window_order,reserve_channels"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/voq_model_pkg.sv",
  "macros": [
    {"name": "voq_port", "model": "rtl/port/voq_port.v"},
    {"name": "fakeram_256x128", "model": "models/fakeram_256x128.v"},
    {"name": "fakeregfile_128x64", "model": "models/fakeregfile_128x64.v"},
    {"name": "fakeram7_256x32", "model": "models/fakeram7_256x32.v"}
  ],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["flow/constraints/voq_quad.func.sdc"]},
  "goal": {"figure": "bench_throughput_beats_per_9_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
