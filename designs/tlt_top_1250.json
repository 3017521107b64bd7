{
 "top": "tlt_top",
 "files": [
  "rtl/tlt_reset_sync.sv",
  "rtl/tlt_sync.sv",
  "rtl/tlt_top.sv",
  "rtl/tlt_top_cfg_port.sv",
  "rtl/tlt_top_compute_remap.sv",
  "rtl/tlt_top_issue.sv",
  "rtl/tlt_top_quarter_check.sv",
  "rtl/tlt_top_region_counter.sv",
  "rtl/tlt_top_registers.sv",
  "rtl/tlt_top_remap.sv",
  "rtl/tlt_top_render.sv",
  "rtl/tlt_top_response.sv",
  "rtl/tlt_top_scoreboard.sv",
  "rtl/tlt_top_skid.sv",
  "rtl/tlt_top_switch.sv",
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
  },
  {
   "port": "cfg_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  }
 ],
 "reset": {
  "port": "gpu_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tlt_tb",
  "files": [
   "tb/fakeram_256x64.sv",
   "tb/tlt_ref_model.sv",
   "tb/tlt_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 10,
  "plusargs": [
   "+test=workload +period_ns=0.8",
   "+test=conflict +period_ns=0.8",
   "+test=barrier +period_ns=0.8",
   "+test=store +period_ns=0.8",
   "+test=store_rate +period_ns=0.8",
   "+test=review +period_ns=0.8",
   "+test=switch +period_ns=0.8",
   "+test=second_review +period_ns=0.8",
   "+test=geometry +period_ns=0.8",
   "+test=registers +period_ns=0.8",
   "+test=reset_gpu +period_ns=0.8",
   "+test=reset_cfg +period_ns=0.8"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "tb/tlt_ref_model.sv",
 "macros": [
  "fakeram_256x64",
  "tlt_bank"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/tlt_top_1250.func.sdc"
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
