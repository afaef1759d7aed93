source flow/top/common.tcl

# setup at the slow corner, hold at the fast one; the SRAMs have one view for both, and the slices
# are timed by their own views once they exist
proc read_corners {} {
  define_corners slow fast
  foreach lib [concat $::env(TOP_LIBS) $::env(TOP_SLICE_LIB_SLOW)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(TOP_FAST_LIBS) $::env(TOP_SLICE_LIB_FAST)] {
    read_liberty -corner fast $lib
  }
}

proc read_constraints {} {
  read_sdc $::env(TOP_SDC)
}

proc open_corner_stage {} {
  read_lefs
  read_corners
  read_db $::env(TOP_STAGE_IN)
  read_constraints
  uplevel #0 source $::env(TOP_GEOMETRY)
  source $::env(TOP_RC_TCL)
  set_wire_rc -clock -layer $::env(TOP_CTS_WIRE_LAYER)
  set_dont_use $::env(TOP_DONT_USE)
  unset_dont_use [get_lib_cells $::env(TOP_HOLD_CELLS)]
  set_routing_layers -signal [join [uplevel #0 set signal_layers] -]
}

# setup from the slow corner and hold from the fast one are the worst of both here
proc report_corner_timing {file} {
  set handle [open $file a]
  puts $handle [format "setup_wns_ns %.3f" [expr {[sta::worst_slack -max] / 1000.0}]]
  puts $handle [format "setup_tns_ns %.3f" [expr {[sta::total_negative_slack -max] / 1000.0}]]
  puts $handle [format "hold_wns_ns %.3f" [expr {[sta::worst_slack -min] / 1000.0}]]
  puts $handle [format "hold_tns_ns %.3f" [expr {[sta::total_negative_slack -min] / 1000.0}]]
  close $handle
}

# items in a congestion or rule report of the router, which writes the first only where it has some
proc report_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# Hold repair takes the delay cells alone. Given the buffers too, it chose BUFx2 and BUFx4 for most
# ends, the least delay for each cell and each um2, and needed a quarter more cells (Top hold, run 1).
proc repair_hold_with_delay_cells {margin args} {
  set_dont_use [get_lib_cells {BUF*}]
  repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(TOP_CTS_HOLD_BUFFER_PERCENT) {*}$args
  unset_dont_use [get_lib_cells {BUF*}]
  set_dont_use $::env(TOP_DONT_USE)
  unset_dont_use [get_lib_cells $::env(TOP_HOLD_CELLS)]
}
