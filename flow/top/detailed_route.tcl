source flow/top/corners.tcl
set ::clock_tree_built 1
open_corner_stage

set folder [file dirname $::env(TOP_STAGE_OUT)]
detailed_route -output_drc [file join $folder drc.rpt] -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) -verbose 1
file delete -force [file join $folder drc_check.rpt]
detailed_route -check_only -output_drc [file join $folder drc_check.rpt]
set violations [report_violations [file join $folder drc_check.rpt]]
set antennas [check_antennas -report_file [file join $folder antenna.rpt]]

set handle [open $::env(TOP_REPORT) w]
puts $handle "router_violations $violations"
puts $handle "antenna_violations $antennas"
close $handle
save_stage
