source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_stage_at $::env(SLICE_STAGE_IN) {ss ff}
set_dont_use $::env(SLICE_DONT_USE)
reserve_revision_setup
set out $::env(SLICE_STAGE_OUT)
set report $out.rpt
file delete $report $out.congestion.rpt $out.rejected.odb $out.rejected.def

foreach {layer adjustment} $::env(SLICE_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -allow_congestion -congestion_iterations $::env(SLICE_ROUTE_ITERATIONS) \
  -congestion_report_file $out.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners $report "global route"

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SLICE_SETUP_MARGIN)
repair_hold_both_modes $::env(SLICE_HOLD_MARGIN)

# Sign-off wants a buffer between every input and its registers too. Hold repair puts a delay cell
# in front of nearly every one, and an input that it left bare gets a port buffer here.
foreach bterm [data_inputs] {
  set bare 0
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp $::env(SLICE_BUFFER_CELLS) $master] && ![regexp $::env(SLICE_INVERTER_CELLS) $master]} {
      set bare 1
    }
  }
  if {$bare} {
    buffer_port $bterm
    puts "global route: buffer on port [$bterm getName], which hold repair left bare"
  }
}
detailed_placement
global_connect
global_route -end_incremental

estimate_parasitics -global_routing
report_corners $report "after repair on global routes"
report_design_area >> $report
report_clock_skew -setup -scenes ss -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -corner ss -group_path_count 5 -format end >> $report
report_checks -path_delay min -corner ff -group_path_count 5 -format end >> $report

# detailed routing starts only from a route without overflow and with timing nearly met; a route
# that fails is kept for its reports under another name. The congestion report lists gcell edges
# that are full as well as those over capacity, and only the latter count.
set overflow 0
if {[file exists $out.congestion.rpt]} {
  set handle [open $out.congestion.rpt]
  foreach {line capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $handle]] {
    if {$usage > $capacity} {
      incr overflow
    }
  }
  close $handle
}
set setup [worst_slack -max -corner ss]
set hold [worst_slack -min -corner ff]
set handle [open $report a]
puts $handle [format "gcells over capacity %d, setup WNS %.1f ps at ss, hold WNS %.1f ps at ff" $overflow $setup $hold]
close $handle
if {$overflow > 0 || $setup < $::env(SLICE_ROUTE_SLACK_FLOOR) || $hold < $::env(SLICE_ROUTE_SLACK_FLOOR)} {
  save_stage $out.rejected
  error "global route not ready for detailed routing: $overflow gcells over capacity,\
    setup WNS $setup ps, hold WNS $hold ps (floor $::env(SLICE_ROUTE_SLACK_FLOOR) ps)"
}

save_stage $out
