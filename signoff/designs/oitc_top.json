{
 "top": "oitc_top",
 "files": [
  "rtl/oitc_pkg.sv",
  "rtl/oitc_clock_gate.sv",
  "rtl/oitc_credit_receiver.sv",
  "rtl/oitc_crossbar.sv",
  "rtl/oitc_drain_channel.sv",
  "rtl/oitc_fifo_read.sv",
  "rtl/oitc_flush.sv",
  "rtl/oitc_gated_register.sv",
  "rtl/oitc_intake.sv",
  "rtl/oitc_lane.sv",
  "rtl/oitc_lane_merge.sv",
  "rtl/oitc_link_buffer.sv",
  "rtl/oitc_pointer_sync.sv",
  "rtl/oitc_ram256.sv",
  "rtl/oitc_reset.sv",
  "rtl/oitc_residency.sv",
  "rtl/oitc_rf128.sv",
  "rtl/oitc_rf64.sv",
  "rtl/oitc_slice.sv",
  "rtl/oitc_slice_drain.sv",
  "rtl/oitc_sync.sv",
  "rtl/oitc_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "l2_clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "l2_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "oitc_top_tb",
  "files": [
   "tb/oitc_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=overflow",
   "+test=churn",
   "+test=config",
   "+test=fourlinks",
   "+test=backpressure",
   "+test=reset_core",
   "+test=reset_l2",
   "+test=reset_both",
   "+test=marker_wait"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/oitc_model.py",
 "macros": [
  "fakeregfile_64x64",
  "fakeregfile_128x64",
  "fakeram7_256x32",
  "oitc_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/synth.mk",
  "sdc": [
   "constraints/oitc_top/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_frags_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}