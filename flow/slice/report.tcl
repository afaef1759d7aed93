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

# static drop by placement parasitics and the analysis's default activity, an estimate until the workload's
lassign $::env(SLICE_SUPPLY_VOLTS) volts
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  set voltages [file rootname $report].$net.csv
  analyze_power_grid -net $net -voltage_file $voltages
  set handle [open $voltages]
  gets $handle
  set worst 0
  while {[gets $handle line] >= 0} {
    set level [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $volts - $level : $level}]
    set worst [expr {max($worst, $drop)}]
  }
  close $handle
  set handle [open $report a]
  puts $handle [format "static drop %s: %.2f %% of %.2f V (estimate)" $net [expr {100 * $worst / $volts}] $volts]
  close $handle
}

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
