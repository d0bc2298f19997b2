{
 "top": "pie_top",
 "files": [
  "build/eco/src/rtl/pie_apb.sv",
  "build/eco/src/rtl/pie_axis_slice.sv",
  "build/eco/src/rtl/pie_bist_ctrl.sv",
  "build/eco/src/rtl/pie_clock_gate.sv",
  "build/eco/src/rtl/pie_context.sv",
  "build/eco/src/rtl/pie_core_regs.sv",
  "build/eco/src/rtl/pie_desc_fanout.sv",
  "build/eco/src/rtl/pie_egress.sv",
  "build/eco/src/rtl/pie_err_counters.sv",
  "build/eco/src/rtl/pie_guard.sv",
  "build/eco/src/rtl/pie_guard_crc.sv",
  "build/eco/src/rtl/pie_ingress.sv",
  "build/eco/src/rtl/pie_key_arb.sv",
  "build/eco/src/rtl/pie_key_table.sv",
  "build/eco/src/rtl/pie_march.sv",
  "build/eco/src/rtl/pie_pi_check.sv",
  "build/eco/src/rtl/pie_pipe.sv",
  "build/eco/src/rtl/pie_realign_insert.sv",
  "build/eco/src/rtl/pie_realign_rotate.sv",
  "build/eco/src/rtl/pie_realign_strip.sv",
  "build/eco/src/rtl/pie_reset_sync.sv",
  "build/eco/src/rtl/pie_root_gate.sv",
  "build/eco/src/rtl/pie_sram_256x128.sv",
  "build/eco/src/rtl/pie_sram_256x64.sv",
  "build/eco/src/rtl/pie_sync.sv",
  "build/eco/src/rtl/pie_top.sv",
  "build/eco/src/rtl/pie_tracker.sv"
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
   "build/eco/src/tb/pie_ref_model.sv",
   "build/eco/src/tb/pie_tb_pkg.sv",
   "build/eco/src/tb/pie_top_tb.sv"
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
 "model": "build/eco/src/tb/pie_ref_model.sv",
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