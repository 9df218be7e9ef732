{
  "top": "voq_port",
  "files": ["rtl/common/*.v", "rtl/port/*.v"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 0.7111, "target_ns": 0.7111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "voq_quad_tb",
    "files": ["rtl/quad/*.v", "tb/voq_upset_pkg.sv", "tb/voq_model_pkg.sv", "tb/voq_agents_pkg.sv", "tb/voq_quad_harness.sv", "tb/voq_quad_tb.sv"],
    "inc": [],
    "defines": ["BENCH_UPSETS"],
    "instance": "dut.u_port0",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=errors", "+test=registers", "+test=resets", "+test=link_dequeue,credit_held", "+test=line_rate", "+test=fill", "+test=fairness", "+test=protocol", "+test=reset_transfer", "+test=window_order"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/voq_model_pkg.sv",
  "macros": [
    {"name": "fakeram_256x128", "model": "models/fakeram_256x128.v"},
    {"name": "fakeregfile_128x64", "model": "models/fakeregfile_128x64.v"},
    {"name": "fakeram7_256x32", "model": "models/fakeram7_256x32.v"}
  ],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["flow/constraints/voq_port.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
