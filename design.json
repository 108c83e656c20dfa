{
 "top": "trammel_srch",
 "files": [
  "rtl/clock_gate.sv",
  "rtl/corr_array.sv",
  "rtl/corr_lane.sv",
  "rtl/drift_est.sv",
  "rtl/dsp_link.sv",
  "rtl/freq_comb.sv",
  "rtl/peak_track.sv",
  "rtl/pn_gen.sv",
  "rtl/reset_sync.sv",
  "rtl/rx_pass.sv",
  "rtl/search_ctrl.sv",
  "rtl/slp_if.sv",
  "rtl/snap_capture.sv",
  "rtl/sram_sp.sv",
  "rtl/sync_2ff.sv",
  "rtl/trammel_srch.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.477,
   "target_ns": 8.477
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "trammel_srch_tb",
  "files": [
   "tb/trammel_srch_bench.sv",
   "tb/trammel_srch_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 8,
  "plusargs": [
   "+test=workload",
   "+test=phase",
   "+test=paths",
   "+test=resets",
   "+test=handshake",
   "+test=backpressure",
   "+test=pilots",
   "+test=dsp",
   "+test=rxbus",
   "+test=finger_limit"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/trammel_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_max_drift_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
