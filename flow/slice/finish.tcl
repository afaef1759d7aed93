source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_stage_at $::env(SLICE_STAGE_IN) {ss tt ff}
set out $::env(SLICE_STAGE_OUT)
set folder [file dirname $out]
set report $out.rpt
file delete $report

# plain fillers only: decap cells placed over routed wires can break spacing to them.
filler_placement $::env(SLICE_FILL_CELLS)
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# the database and DEF are written before extraction, which drops the router's patches.
save_stage $out
write_verilog -remove_cells $::env(SLICE_PHYSICAL_CELLS) $folder/$::env(SLICE_TOP).v

# the platform has one set of extraction rules, so every corner reads the same extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SLICE_RCX_RULES)
foreach corner {ss tt ff} {
  write_spef $folder/$::env(SLICE_TOP).$corner.spef
  read_spef -corner $corner $folder/$::env(SLICE_TOP).$corner.spef
}

report_corners $report "extracted"
report_design_area >> $report
report_clock_skew -setup -scenes ss -digits 1 >> $report
report_clock_skew -hold -scenes ff -digits 1 >> $report
report_clock_latency -scenes tt -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -corner ss -group_path_count 10 -format end >> $report
report_checks -path_delay min -corner ff -group_path_count 10 -format end >> $report
report_checks -path_delay max -corner ss -digits 1 >> $report
report_checks -path_delay min -corner ff -digits 1 >> $report
