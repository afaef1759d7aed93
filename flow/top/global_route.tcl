source flow/top/corners.tcl
source flow/top/clock_tree.tcl
source flow/top/clock_report.tcl
source flow/top/hold_recovery.tcl
set ::clock_tree_built 1
open_corner_stage

# first route, with the cell counts and the demand across the bands in the stage's report
file delete -force $::env(TOP_CONGESTION_REPORT)
source flow/top/report.tcl
set overflow [report_violations $::env(TOP_CONGESTION_REPORT)]

# the slice branches evened out and the groups balanced again on the routed estimate, then
# repair, then the routes of what both changed
set slice_pins [lmap index {0 1 2 3} {format u_slice%d/clk $index}]
set branches [dict create]
foreach pin $slice_pins {
  dict set branches [file dirname $pin] [clock_branch_cells $pin clk_slice_head]
}
set block [ord::get_db_block]
global_route -start_incremental
clock_hold_cells [clock_own_cells] 0
set branches [clock_equalize $branches $slice_pins $::env(TOP_CTS_BRANCH_SIZES) $::env(TOP_CTS_DELAY_BUFFER) \
  $::env(TOP_CTS_DELAY_STEP) $::env(TOP_CTS_TOLERANCE) 16 global_routing]
clock_balance_all [$block findInst clk_slice_head] $slice_pins [slice_insertion] $::env(TOP_CTS_PORT_ADVANCE) \
  $::env(TOP_CTS_DELAY_BUFFER) global_routing
if {[info exists ::env(TOP_CTS_PORT_SKEW)]} {
  clock_estimate global_routing
  clock_port_floor $::env(TOP_CTS_PORT_SKEW) $::env(TOP_CTS_DELAY_BUFFER) $::env(TOP_CTS_DELAY_STEP) global_routing
  clock_estimate global_routing
}
clock_hold_cells [clock_own_cells] 1
clock_upper_layers [clock_own_cells] $::env(TOP_CTS_TRUNK_LAYERS)
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap -setup_margin $::env(TOP_ROUTE_SETUP_MARGIN)
repair_hold_with_delay_cells $::env(TOP_ROUTE_HOLD_MARGIN) {*}$::env(TOP_ROUTE_HOLD_OPTIONS)
set slice_inputs [get_pins -of_objects [get_cells -filter "ref_name == oitc_slice" u_slice*] -filter "direction == input"]
set slice_inputs [lmap pin $slice_inputs {expr {[regexp {/(clk|scan_\w+)(\[|$)} [get_full_name $pin]] ? [continue] : $pin}}]
# With TOP_ECO_PORT_REGISTER_HOLD_MARGIN the port paths keep that margin here, and the routed ECO
# gives the few port paths that need more their own again.
set port_margin $::env(TOP_ECO_PORT_HOLD_MARGIN)
if {[info exists ::env(TOP_ECO_PORT_REGISTER_HOLD_MARGIN)]} {
  set port_margin $::env(TOP_ECO_PORT_REGISTER_HOLD_MARGIN)
}
set batch_size [expr {[info exists ::env(TOP_ROUTE_HOLD_RECOVERY_BATCH)] ? $::env(TOP_ROUTE_HOLD_RECOVERY_BATCH) : 0}]
lassign [recover_hold_cells hold $::env(TOP_HOLD_CELLS) $::env(TOP_ROUTE_HOLD_RECOVERY_MARGIN) {fast slow} \
  $port_margin $slice_inputs $::env(TOP_ECO_SLICE_HOLD_MARGIN) $batch_size] recovered kept
detailed_placement
file delete -force $::env(TOP_CONGESTION_REPORT)
global_route -end_incremental -congestion_report_file $::env(TOP_CONGESTION_REPORT)
check_placement -verbose
estimate_parasitics -global_routing

set report $::env(TOP_REPORT)
set handle [open $report a]
puts $handle "first_route_overflow $overflow"
puts $handle "overflow [report_violations $::env(TOP_CONGESTION_REPORT)]"
puts $handle "hold cells recovered $recovered kept $kept"
close $handle
clock_report [file join [file dirname $report] clocks.txt] $slice_pins [slice_insertion]
report_corner_timing $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5
report_design_area
save_stage
