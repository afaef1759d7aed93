source [file join [file dirname [info script]] common.tcl]

# each corner reads its own cell views; the register files have one view, which serves them all
proc load_corners {corners} {
  define_corners {*}$corners
  foreach lef $::env(SLICE_LEFS) {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib $::env(SLICE_[string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

# the clock wires are estimated on the layer that the tree is routed on, not by the platform's mean
proc load_stage_at {odb corners} {
  load_corners $corners
  read_db $odb
  read_sdc_strict $::env(SLICE_SDC)
  source $::env(SLICE_RC_TCL)
  set_wire_rc -clock -layer $::env(SLICE_CLOCK_WIRE_LAYER)
  set_routing_layers -signal $::env(SLICE_SIGNAL_LAYERS) -clock $::env(SLICE_CLOCK_LAYERS)
}

# the functional constraints time the scan inputs too, since the scan-enable case leaves the
# register views' scan checks in place. The shift mode is checked after the functional repair and
# repaired only where it fails, because the repair would otherwise pad ends that already meet hold.
proc repair_hold_both_modes {margin} {
  repair_hold_with_delay_cells $margin
  read_sdc_strict $::env(SLICE_SHIFT_SDC)
  set worst [worst_slack -min]
  puts [format "shift mode: worst hold slack %.1f ps" $worst]
  if {$worst < 0} {
    repair_hold_with_delay_cells $margin
  }
  read_sdc_strict $::env(SLICE_SDC)
  reserve_revision_setup
}

# The decal revision puts a compare select into the insertion paths by an ECO on the routed slice,
# so the repairs keep a reserve of setup on them: the insertion registers take that much more setup
# uncertainty while the layout is repaired. Sign-off, the views and the ECO read the constraints alone.
proc reserve_revision_setup {} {
  set handle [open $::env(SLICE_SDC)]
  set text [read $handle]
  close $handle
  if {![regexp {set_clock_uncertainty -setup (\S+)} $text -> uncertainty]} {
    error "reserve: no setup uncertainty in $::env(SLICE_SDC)"
  }
  set pins [get_pins -quiet $::env(SLICE_REVISION_RESERVE_PINS)]
  if {[llength $pins] == 0} {
    error "reserve: no pin matches $::env(SLICE_REVISION_RESERVE_PINS)"
  }
  set_clock_uncertainty -setup [expr {$uncertainty + $::env(SLICE_REVISION_RESERVE)}] $pins
  puts "reserve: $::env(SLICE_REVISION_RESERVE) ps of setup on [llength $pins] insertion registers"
}

# Hold repair takes the delay cells alone. Given the buffers too, it chose BUFx2 for most ends, which
# gives the least delay for each cell and each um2.
proc repair_hold_with_delay_cells {margin} {
  set_dont_use [get_lib_cells {BUF*}]
  unset_dont_use [get_lib_cells $::env(SLICE_HOLD_CELLS)]
  repair_timing -hold -hold_margin $margin
  unset_dont_use [get_lib_cells {BUF*}]
  set_dont_use $::env(SLICE_DONT_USE)
}

proc report_corners {file title} {
  set handle [open $file a]
  puts $handle "== $title"
  foreach corner [sta::corners] {
    set name [$corner name]
    puts $handle [format "%s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f" $name \
      [worst_slack -max -corner $name] [total_negative_slack -max -corner $name] \
      [worst_slack -min -corner $name] [total_negative_slack -min -corner $name]]
  }
  close $handle
}
