source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. scan swap.tcl]

load_stage $::env(SLICE_STAGE_IN)

scan_swap $::env(SLICE_SCAN_FROM) $::env(SLICE_SCAN_TO) scan_en SE

save_stage $::env(SLICE_STAGE_OUT)
