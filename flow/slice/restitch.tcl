source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. scan stitch.tcl]
source [file join [file dirname [info script]] .. scan trace.tcl]
source [file join [file dirname [info script]] .. scan leaf_order.tcl]

# the early clock arrivals, taken at the fast corner, need the built tree
set ::clock_tree_built 1
load_stage_at $::env(SLICE_STAGE_IN) {ss ff}
estimate_parasitics -placement

scan_restitch $::env(SLICE_SCAN_CHAINS) scan_in scan_out SI QN CLK \
  $::env(SLICE_BUFFER_CELLS) $::env(SLICE_INVERTER_CELLS) $::env(SLICE_SCAN_END_BUFFER) $::env(SLICE_SCAN_END_INVERTER) \
  $::env(SLICE_SCAN_HOLD_TOLERANCE) $::env(SLICE_SCAN_DERATE_SPREAD) $::env(SLICE_SCAN_LOSS_WEIGHT) \
  $::env(SLICE_SCAN_REPORT)
detailed_placement
check_placement -verbose
global_connect

set lengths [scan_trace $::env(SLICE_SCAN_CHAINS) scan_in scan_out SI QN \
  $::env(SLICE_BUFFER_CELLS) $::env(SLICE_INVERTER_CELLS)]
puts "scan: chains traced from scan_in to scan_out: $lengths registers"

save_stage $::env(SLICE_STAGE_OUT)
