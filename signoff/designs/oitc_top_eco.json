{
 "top": "oitc_top",
 "files": [
  "build/eco/source/rtl/oitc_pkg.sv",
  "build/eco/source/rtl/oitc_clock_gate.sv",
  "build/eco/source/rtl/oitc_credit_receiver.sv",
  "build/eco/source/rtl/oitc_crossbar.sv",
  "build/eco/source/rtl/oitc_drain_channel.sv",
  "build/eco/source/rtl/oitc_fifo_read.sv",
  "build/eco/source/rtl/oitc_flush.sv",
  "build/eco/source/rtl/oitc_gated_register.sv",
  "build/eco/source/rtl/oitc_intake.sv",
  "build/eco/source/rtl/oitc_lane.sv",
  "build/eco/source/rtl/oitc_lane_merge.sv",
  "build/eco/source/rtl/oitc_link_buffer.sv",
  "build/eco/source/rtl/oitc_pointer_sync.sv",
  "build/eco/source/rtl/oitc_ram256.sv",
  "build/eco/source/rtl/oitc_reset.sv",
  "build/eco/source/rtl/oitc_residency.sv",
  "build/eco/source/rtl/oitc_rf128.sv",
  "build/eco/source/rtl/oitc_rf64.sv",
  "build/eco/source/rtl/oitc_slice.sv",
  "build/eco/source/rtl/oitc_slice_drain.sv",
  "build/eco/source/rtl/oitc_sync.sv",
  "build/eco/source/rtl/oitc_top.sv"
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
   "tests/cases",
   "build/eco/source/tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=overflow",
   "+test=churn",
   "+test=fourlinks",
   "+test=backpressure",
   "+test=reset_core",
   "+test=reset_l2",
   "+test=reset_both",
   "+test=marker_wait",
   "+test=config_decal",
   "+test=decal +cases=build/eco/source/tests/cases"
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