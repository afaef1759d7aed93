source [file join [file dirname [info script]] common.tcl]

load_stage $::env(SLICE_STAGE_IN)

tapcell -distance $::env(SLICE_TAP_DISTANCE) \
  -tapcell_master $::env(SLICE_TAP_CELL) \
  -endcap_master $::env(SLICE_TAP_CELL) \
  -halo_width_x $::env(SLICE_MACRO_HALO) \
  -halo_width_y $::env(SLICE_MACRO_HALO)

save_stage $::env(SLICE_STAGE_OUT)
