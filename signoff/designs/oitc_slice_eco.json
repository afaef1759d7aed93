{
 "top": "oitc_slice",
 "files": [
  "build/eco/source/rtl/oitc_pkg.sv",
  "build/eco/source/rtl/oitc_clock_gate.sv",
  "build/eco/source/rtl/oitc_sync.sv",
  "build/eco/source/rtl/oitc_lane.sv",
  "build/eco/source/rtl/oitc_lane_merge.sv",
  "build/eco/source/rtl/oitc_rf64.sv",
  "build/eco/source/rtl/oitc_slice.sv",
  "build/eco/source/rtl/oitc_slice_drain.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "oitc_top_tb",
  "files": [
   "build/eco/source/rtl/oitc_credit_receiver.sv",
   "build/eco/source/rtl/oitc_crossbar.sv",
   "build/eco/source/rtl/oitc_drain_channel.sv",
   "build/eco/source/rtl/oitc_fifo_read.sv",
   "build/eco/source/rtl/oitc_flush.sv",
   "build/eco/source/rtl/oitc_gated_register.sv",
   "build/eco/source/rtl/oitc_intake.sv",
   "build/eco/source/rtl/oitc_link_buffer.sv",
   "build/eco/source/rtl/oitc_pointer_sync.sv",
   "build/eco/source/rtl/oitc_ram256.sv",
   "build/eco/source/rtl/oitc_reset.sv",
   "build/eco/source/rtl/oitc_residency.sv",
   "build/eco/source/rtl/oitc_rf128.sv",
   "build/eco/source/rtl/oitc_top.sv",
   "tb/oitc_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases",
   "build/eco/source/tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_slice0",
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
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/slice.mk",
  "sdc": [
   "constraints/oitc_slice/func.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}