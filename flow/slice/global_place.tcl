source [file join [file dirname [info script]] common.tcl]

load_stage $::env(SLICE_STAGE_IN)
set_dont_use $::env(SLICE_DONT_USE)

# the seed pass only places the registers for stitching; the timing pass goes on from the stitched seed
if {$::env(SLICE_GPL_PASS) eq "seed"} {
  global_placement -density $::env(SLICE_PLACE_DENSITY)
} else {
  global_placement -timing_driven -incremental -density $::env(SLICE_PLACE_DENSITY)
  global_connect
  source [file join [file dirname [info script]] place_checks.tcl]
}

report_design_area
save_stage $::env(SLICE_STAGE_OUT)
