source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_stage_at $::env(SLICE_STAGE_IN) {ss ff}
set out $::env(SLICE_STAGE_OUT)
set report $out.rpt
file delete $report $out.drc.rpt $out.antenna.rpt $out.rejected.odb $out.rejected.def

detailed_route -output_drc $out.drc.rpt -verbose 1
set violations 0
if {[file exists $out.drc.rpt]} {
  set handle [open $out.drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
set antennas [check_antennas -report_file $out.antenna.rpt]
check_placement
global_connect

set handle [open $report w]
puts $handle "router violations $violations, antenna violations $antennas"
close $handle
report_design_area >> $report

if {$violations > 0} {
  save_stage $out.rejected
  error "detailed route left $violations violations, listed in $out.drc.rpt"
}
save_stage $out
