source flow/top/corners.tcl
set ::clock_tree_built 1
open_corner_stage

filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose

# the database and DEF for sign-off are written before extraction, which drops the router's patches
save_stage

# the chains as repair left them
source flow/scan/stitch.tcl
source flow/scan/blocks.tcl
source flow/top/scan_options.tcl
scan_trace_top

# timing and clocks on extracted wires
source flow/top/clock_tree.tcl
source flow/top/clock_report.tcl
extract_parasitics -for_timing -ext_model_file $::env(TOP_RCX_RULES)
file delete -force $::env(TOP_REPORT)
report_corner_timing $::env(TOP_REPORT)
with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
set handle [open $::env(TOP_REPORT) a]
puts $handle "slew_capacitance_violations [regexp -all {\(VIOLATED\)} $text]"
close $handle
clock_report [file join [file dirname $::env(TOP_STAGE_OUT)] clocks.txt] \
  [lmap index {0 1 2 3} {format u_slice%d/clk $index}] [slice_insertion]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5
report_design_area
