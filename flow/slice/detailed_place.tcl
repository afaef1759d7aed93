source [file join [file dirname [info script]] common.tcl]

load_stage $::env(SLICE_STAGE_IN)
set_dont_use $::env(SLICE_DONT_USE)

# the partial blockages by the SRAM pins have kept their room free through global placement; the
# legality check counts the row-end caps beneath them as faults, so they go before legalisation
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

detailed_placement
improve_placement
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_design_area
save_stage $::env(SLICE_STAGE_OUT)
