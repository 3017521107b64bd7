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
   "period_ns": 0.909,
   "target_ns": 0.909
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
   "+test=reset",
   "+test=reset_traffic",
   "+test=reset_traffic +seed=2",
   "+test=pending_reset",
   "+test=pending_reset +seed=2",
   "+test=load",
   "+test=store",
   "+test=render",
   "+test=switch",
   "+test=flush_render",
   "+test=workload"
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
   "constraints/tlt_bank.func.sdc"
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
