{
 "top": "dru128",
 "files": [
  "rtl/dru_pkg.sv",
  "rtl/dru.sv",
  "rtl/dru128.sv",
  "rtl/dru_axil_regs.sv",
  "rtl/dru_clock_gate.sv",
  "rtl/dru_ctrl.sv",
  "rtl/dru_divider.sv",
  "rtl/dru_equiv_table.sv",
  "rtl/dru_front.sv",
  "rtl/dru_labeler.sv",
  "rtl/dru_lr_check.sv",
  "rtl/dru_moments.sv",
  "rtl/dru_multiplier.sv",
  "rtl/dru_plane_eval.sv",
  "rtl/dru_prev_row.sv",
  "rtl/dru_reset_sync.sv",
  "rtl/dru_result_fifo.sv",
  "rtl/dru_right_writer.sv",
  "rtl/dru_segment.sv",
  "rtl/dru_skid.sv",
  "rtl/dru_solver.sv",
  "rtl/dru_sram_128x64_2p.sv",
  "rtl/dru_sram_256x128.sv",
  "rtl/dru_sram_256x64.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "axil_clk",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "axil_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "dru_tb",
  "files": [
   "tb/dru_model_pkg.sv",
   "tb/dru_tb.sv"
  ],
  "inc": [],
  "defines": [
   "DRU_TOP=dru128",
   "DRU_SEG_DEPTH=128"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=stalls +seed=1",
   "+test=stalls +seed=2",
   "+test=stripes +seed=4",
   "+test=axil",
   "+test=reset_core",
   "+test=reset_axil",
   "+test=reset_random +seed=3",
   "+test=narrow",
   "+test=corners",
   "+test=config",
   "+test=fold"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "tb/dru_model_pkg.sv",
 "macros": [
  "fakeram_256x64",
  "fakeram_256x128",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/dru128.mk",
  "sdc": [
   "constraints/dru_func.sdc",
   "constraints/dru_shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_stripe_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
