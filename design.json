{
 "top": "rdu_top",
 "files": [
  "rtl/rdu_fadd.sv",
  "rtl/rdu_buffer.sv",
  "rtl/rdu_skid.sv",
  "rtl/rdu_merge.sv",
  "rtl/rdu_regs.sv",
  "rtl/rdu_sync.sv",
  "rtl/rdu_reset_sync.sv",
  "rtl/rdu_clock_gate.sv",
  "rtl/rdu_tie.sv",
  "rtl/rdu_ingress.sv",
  "rtl/rdu_write_queue.sv",
  "rtl/rdu_sched.sv",
  "rtl/rdu_channel.sv",
  "rtl/rdu_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "reg_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "rdu_tb",
  "files": [
   "tb/rdu_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "plusargs": [
   "+test=workload",
   "+test=short_rows",
   "+test=long_rows",
   "+test=bubbles",
   "+test=backpressure",
   "+test=fp_corners",
   "+test=review",
   "+test=worst_drain",
   "+test=core_reset",
   "+test=reg_reset",
   "+test=registers",
   "+test=gate_idle"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/rdu_model.py",
 "macros": [
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_accepted_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Zhuo and Prasanna, High-Performance and Area-Efficient Reduction Circuits on FPGAs"
  ]
 }
}
