{
 "top": "tlt_bank",
 "files": [
  "rtl/tlt_bank.sv",
  "rtl/tlt_bank_arbiter.sv",
  "rtl/tlt_bank_compute_in.sv",
  "rtl/tlt_bank_read_mux.sv",
  "rtl/tlt_bank_render_queue.sv",
  "rtl/tlt_bank_sram_select.sv",
  "rtl/tlt_bank_store_xbar.sv",
  "rtl/tlt_bank_switch_ctrl.sv",
  "rtl/tlt_bank_transposer.sv",
  "rtl/tlt_bank_write_merge.sv",
  "rtl/tlt_clock_gate.sv",
  "rtl/tlt_sram_256x64.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "gpu_clk",
   "period_ns": 0.8,
   "target_ns": 0.8
  }
 ],
 "reset": {
  "port": "gpu_rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "tlt_bank_tb",
  "files": [
   "tb/fakeram_256x64.sv",
   "tb/tlt_bank_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 10,
  "plusargs": [
   "+test=reset +period_ns=0.8",
   "+test=reset_traffic +period_ns=0.8",
   "+test=reset_traffic +seed=2 +period_ns=0.8",
   "+test=pending_reset +period_ns=0.8",
   "+test=pending_reset +seed=2 +period_ns=0.8",
   "+test=load +period_ns=0.8",
   "+test=store +period_ns=0.8",
   "+test=render +period_ns=0.8",
   "+test=switch +period_ns=0.8",
   "+test=flush_render +period_ns=0.8",
   "+test=workload +period_ns=0.8"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "tb/tlt_ref_model.sv",
 "macros": [
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/tlt_bank_1250.func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
