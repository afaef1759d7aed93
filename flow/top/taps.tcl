source flow/top/common.tcl
open_stage

tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $slice_halo \
  -halo_width_y $slice_halo

save_stage
