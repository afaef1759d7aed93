source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_stage_at $::env(SLICE_STAGE_IN) {ss ff}
set_dont_use $::env(SLICE_DONT_USE)
reserve_revision_setup
set report $::env(SLICE_STAGE_OUT).rpt
file delete $report

# an input may meet registers and buffers, but a logic gate or clock gate only behind a buffer of
# its own, which repair keeps.
proc port_side_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp $::env(SLICE_BUFFER_CELLS) $master] || [regexp $::env(SLICE_INVERTER_CELLS) $master] ||
                [$inst findITerm SI] ne "NULL"}]
}

foreach bterm [data_inputs] {
  set logic 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {![port_side_cell [$iterm getInst]]} {
      set logic 1
    }
  }
  if {$logic} {
    buffer_port $bterm
    puts "repair: buffer on port [$bterm getName]"
  }
}

estimate_parasitics -placement
report_corners $report "before repair"

repair_design
repair_timing -setup -setup_margin $::env(SLICE_SETUP_MARGIN)
repair_hold_both_modes $::env(SLICE_HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(SLICE_SETUP_MARGIN)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corners $report "after repair"
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

save_stage $::env(SLICE_STAGE_OUT)
