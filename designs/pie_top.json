{
 "top": "pie_top",
 "files": [
  "rtl/pie_apb.sv",
  "rtl/pie_axis_slice.sv",
  "rtl/pie_bist_ctrl.sv",
  "rtl/pie_clock_gate.sv",
  "rtl/pie_context.sv",
  "rtl/pie_core_regs.sv",
  "rtl/pie_desc_fanout.sv",
  "rtl/pie_egress.sv",
  "rtl/pie_err_counters.sv",
  "rtl/pie_guard.sv",
  "rtl/pie_guard_crc.sv",
  "rtl/pie_ingress.sv",
  "rtl/pie_key_arb.sv",
  "rtl/pie_key_table.sv",
  "rtl/pie_march.sv",
  "rtl/pie_pi_check.sv",
  "rtl/pie_pipe.sv",
  "rtl/pie_realign_insert.sv",
  "rtl/pie_realign_rotate.sv",
  "rtl/pie_realign_strip.sv",
  "rtl/pie_reset_sync.sv",
  "rtl/pie_root_gate.sv",
  "rtl/pie_sram_256x128.sv",
  "rtl/pie_sram_256x64.sv",
  "rtl/pie_sync.sv",
  "rtl/pie_top.sv",
  "rtl/pie_tracker.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "pie_top_tb",
  "files": [
   "tb/pie_ref_model.sv",
   "tb/pie_tb_pkg.sv",
   "tb/pie_top_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=full_load",
   "+test=partial_load",
   "+test=idle",
   "+test=descriptor",
   "+test=formats",
   "+test=splits",
   "+test=errors",
   "+test=backpressure",
   "+test=core_reset",
   "+test=apb_reset",
   "+test=bist",
   "+test=registers"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "tb/pie_ref_model.sv",
 "macros": [
  "fakeram_256x64",
  "fakeram_256x128",
  "pie_pipe"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/pie_top/config.mk",
  "sdc": [
   "constraints/pie_top_func.sdc"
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