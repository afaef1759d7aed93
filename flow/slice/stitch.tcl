source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. scan swap.tcl]
source [file join [file dirname [info script]] .. scan stitch.tcl]

load_stage $::env(SLICE_STAGE_IN)

scan_stitch $::env(SLICE_SCAN_CHAINS) scan_in scan_out SI QN \
  $::env(SLICE_SCAN_END_BUFFER) $::env(SLICE_SCAN_END_INVERTER) \
  $::env(SLICE_SCAN_BAND) $::env(SLICE_SCAN_REPORT)
scan_enable_tree scan_en $::env(SLICE_SCAN_TREE_BUFFER) $::env(SLICE_SCAN_TREE_FANOUT)
global_connect

save_stage $::env(SLICE_STAGE_OUT)
