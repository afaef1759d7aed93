source flow/top/corners.tcl
source flow/top/clock_tree.tcl
source flow/top/clock_report.tcl
set ::clock_tree_built 1
open_corner_stage

# first route, with the cell counts and the demand across the bands in the stage's report
file delete -force $::env(TOP_CONGESTION_REPORT)
source flow/top/report.tcl
set overflow [report_violations $::env(TOP_CONGESTION_REPORT)]

# repair on the routed estimate, then the routes of what it changed
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -skip_pin_swap -setup_margin $::env(TOP_ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TOP_ROUTE_HOLD_MARGIN) -max_buffer_percent $::env(TOP_CTS_HOLD_BUFFER_PERCENT)
detailed_placement
file delete -force $::env(TOP_CONGESTION_REPORT)
global_route -end_incremental -congestion_report_file $::env(TOP_CONGESTION_REPORT)
check_placement -verbose
estimate_parasitics -global_routing

set report $::env(TOP_REPORT)
set handle [open $report a]
puts $handle "first_route_overflow $overflow"
puts $handle "overflow [report_violations $::env(TOP_CONGESTION_REPORT)]"
close $handle
clock_report [file join [file dirname $report] clocks.txt] [lmap index {0 1 2 3} {format u_slice%d/clk $index}] \
  [slice_insertion]
report_corner_timing $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5
report_design_area
save_stage
