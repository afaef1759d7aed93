source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. scan trace.tcl]

load_stage $::env(SLICE_STAGE_IN)
set report $::env(SLICE_REPORT)

estimate_parasitics -placement
report_design_area > $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report

set lengths [scan_trace $::env(SLICE_SCAN_CHAINS) scan_in scan_out SI QN \
  $::env(SLICE_BUFFER_CELLS) $::env(SLICE_INVERTER_CELLS)]
set handle [open $report a]
puts $handle "scan chains traced from scan_in to scan_out: $lengths registers"
close $handle

# the router writes the congestion file only when some gcell is over capacity
file delete $::env(SLICE_CONGESTION_REPORT)
global_route -allow_congestion -congestion_report_file $::env(SLICE_CONGESTION_REPORT) -verbose
set congested 0
if {[file exists $::env(SLICE_CONGESTION_REPORT)]} {
  set handle [open $::env(SLICE_CONGESTION_REPORT)]
  set congested [regexp -all {violation type} [read $handle]]
  close $handle
}
set handle [open $report a]
puts $handle "global route: $congested gcells over capacity"
close $handle
