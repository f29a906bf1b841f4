{
  "top": "wou",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low"}],
  "bench": {
    "top": "wou_tb",
    "files": ["model/sram/fakeregfile_128x64.v", "model/sram/fakeregfile_64x64.v", "model/wou_ref.sv", "tb/wou_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=flag_latency",
      "+test=same_stream",
      "+test=ordering",
      "+test=corners",
      "+test=flag_heavy",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=idle_b",
      "+test=registers +period_ns=1.176"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wou_ref.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/wou_func.sdc"]},
  "goal": {"figure": "bench_beats_in_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
