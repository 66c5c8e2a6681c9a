{
 "top": "camogli_eq",
 "files": [
  "rtl/eq_buffers.sv",
  "rtl/eq_clamp_and.sv",
  "rtl/eq_clamp_or.sv",
  "rtl/eq_clock_gate.sv",
  "rtl/eq_cmb_link.sv",
  "rtl/eq_egress.sv",
  "rtl/eq_ingress.sv",
  "rtl/eq_mac.sv",
  "rtl/eq_mac_adder.sv",
  "rtl/eq_mac_csa_tree.sv",
  "rtl/eq_mac_lane.sv",
  "rtl/eq_power_seq.sv",
  "rtl/eq_regs.sv",
  "rtl/eq_reset_sync.sv",
  "rtl/eq_scheduler.sv",
  "rtl/eq_solver.sv",
  "rtl/eq_solver_divide.sv",
  "rtl/eq_solver_multiply.sv",
  "rtl/eq_solver_sqrt.sv",
  "rtl/eq_sram_256x16.sv",
  "rtl/eq_sram_256x48.sv",
  "rtl/eq_staging.sv",
  "rtl/eq_staging_covariance.sv",
  "rtl/eq_sync2.sv",
  "rtl/eq_trellis.sv",
  "rtl/eq_trellis_acs.sv",
  "rtl/eq_trellis_branch.sv",
  "rtl/eq_trellis_delta.sv",
  "rtl/eq_trellis_traceback.sv",
  "rtl/camogli_cmb.sv",
  "rtl/cmb_accumulate.sv",
  "rtl/cmb_angle.sv",
  "rtl/cmb_control.sv",
  "rtl/cmb_memory.sv",
  "rtl/cmb_operand.sv",
  "rtl/cmb_rotate.sv",
  "rtl/cmb_sram_256x64.sv",
  "rtl/cmb_sram_512x64.sv",
  "rtl/cmb_trig_table.sv",
  "rtl/camogli_eq.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.333,
   "target_ns": 8.333
  },
  {
   "port": "aclk",
   "period_ns": 16.666,
   "target_ns": 16.666
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "aresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "camogli_eq_tb",
  "files": [
   "tb/axil_master.sv",
   "tb/axis_source.sv",
   "tb/axis_sink.sv",
   "tb/camogli_eq_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=single",
   "+test=combine",
   "+test=midblock",
   "+test=resets",
   "+test=reset_length +seed=1",
   "+test=reset_length +seed=2",
   "+test=drain",
   "+test=power",
   "+test=backpressure",
   "+test=registers",
   "+test=latency"
  ],
  "defines": [
   "FUNCTIONAL"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/camogli_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x48_c2_bm_bist",
  "RM_IHPSG13_1P_256x16_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "camogli_cmb"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/camogli_eq.mk",
  "sdc": [
   "constraints/camogli_eq.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_burst_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
