{
 "top": "oitc_top",
 "files": [
  "build/eco_four_slots/source/rtl/oitc_pkg.sv",
  "build/eco_four_slots/source/rtl/oitc_clock_gate.sv",
  "build/eco_four_slots/source/rtl/oitc_credit_receiver.sv",
  "build/eco_four_slots/source/rtl/oitc_crossbar.sv",
  "build/eco_four_slots/source/rtl/oitc_drain_channel.sv",
  "build/eco_four_slots/source/rtl/oitc_fifo_read.sv",
  "build/eco_four_slots/source/rtl/oitc_flush.sv",
  "build/eco_four_slots/source/rtl/oitc_gated_register.sv",
  "build/eco_four_slots/source/rtl/oitc_intake.sv",
  "build/eco_four_slots/source/rtl/oitc_lane.sv",
  "build/eco_four_slots/source/rtl/oitc_lane_merge.sv",
  "build/eco_four_slots/source/rtl/oitc_link_buffer.sv",
  "build/eco_four_slots/source/rtl/oitc_pointer_sync.sv",
  "build/eco_four_slots/source/rtl/oitc_ram256.sv",
  "build/eco_four_slots/source/rtl/oitc_reset.sv",
  "build/eco_four_slots/source/rtl/oitc_residency.sv",
  "build/eco_four_slots/source/rtl/oitc_rf128.sv",
  "build/eco_four_slots/source/rtl/oitc_rf64.sv",
  "build/eco_four_slots/source/rtl/oitc_slice.sv",
  "build/eco_four_slots/source/rtl/oitc_slice_drain.sv",
  "build/eco_four_slots/source/rtl/oitc_sync.sv",
  "build/eco_four_slots/source/rtl/oitc_top.sv"
 ],
 "defines": [
  "OITC_NODE_SLOTS=4"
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
  "defines": [
   "OITC_NODE_SLOTS=4"
  ],
  "inc": [],
  "data": [
   "tests/cases/four_slots",
   "build/eco_four_slots/source/tests/cases/four_slots"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +cases=tests/cases/four_slots",
   "+test=overflow +cases=tests/cases/four_slots",
   "+test=churn +cases=tests/cases/four_slots",
   "+test=fourlinks +cases=tests/cases/four_slots",
   "+test=backpressure +cases=tests/cases/four_slots",
   "+test=reset_core +cases=tests/cases/four_slots",
   "+test=reset_l2 +cases=tests/cases/four_slots",
   "+test=reset_both +cases=tests/cases/four_slots",
   "+test=marker_wait +cases=tests/cases/four_slots",
   "+test=config_decal +cases=tests/cases/four_slots",
   "+test=decal +cases=build/eco_four_slots/source/tests/cases/four_slots"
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