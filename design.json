{
 "top": "tmu",
 "files": [
  "rtl/tmu_pkg.sv",
  "rtl/tmu.sv",
  "rtl/tmu_age_matrix.sv",
  "rtl/tmu_clock_gate.sv",
  "rtl/tmu_desc_store.sv",
  "rtl/tmu_eager_buffer.sv",
  "rtl/tmu_free_list.sv",
  "rtl/tmu_list_ctrl.sv",
  "rtl/tmu_mbist.sv",
  "rtl/tmu_payload_out.sv",
  "rtl/tmu_posted_list.sv",
  "rtl/tmu_regs.sv",
  "rtl/tmu_result_queue.sv",
  "rtl/tmu_rf_32x46.sv",
  "rtl/tmu_rf_64x64.sv",
  "rtl/tmu_rf_collar_32x46.sv",
  "rtl/tmu_rf_collar_64x64.sv",
  "rtl/tmu_skid_buffer.sv",
  "rtl/tmu_sram_64x256.sv",
  "rtl/tmu_sram_collar_64x256.sv",
  "rtl/tmu_unexpected_list.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "tmu_tb",
  "files": [
   "tb/tmu_ref_model.sv",
   "tb/tmu_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=chase",
   "+test=latency",
   "+test=match",
   "+test=overflow",
   "+test=payload",
   "+test=burst",
   "+test=bist",
   "+test=bist_fault +sram_fault=[1]",
   "+test=parity +sram_fault=u_unexpected_desc.gen_macro_64x64[2]",
   "+test=reset",
   "+test=random +seed=1 +seeds=2"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/tmu_ref_model.sv",
 "macros": [
  "fakeram7_64x256",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_searches_per_cycle",
  "claimed": 2.0
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
