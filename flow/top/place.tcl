source flow/top/common.tcl
open_stage
source $::env(TOP_RC_TCL)
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal [join $signal_layers -]

# Partial blockages hold the bands to repeaters during global placement only: legalisation
# takes them as hard, and the taps under them would fail the placement check.
set band_blockages {}
foreach box $band_boxes {
  lappend band_blockages [create_blockage -region $box -max_density $band_density]
}

global_placement -timing_driven -routability_driven -density $place_density
foreach blockage $band_blockages {
  odb::dbBlockage_destroy $blockage
}
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

source flow/top/report.tcl
save_stage
