# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so they take 10% on each side.
set typical_only [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# scan enable held high
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# scan ports from the tester, through the top
set scan_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max 2500 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max 2500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# other ports keep the functional boundary split
set boundary_in [get_ports {rst_n in_* drain_credit}]
set boundary_out [get_ports {drain_req drain_valid drain_last drain_data* free_*}]
# A level with longer flights gives its own figures in SLICE_PORT_BUDGETS: the top's share, the least
# input delay and the least output delay, in ps.
set budgets {650 20 -16}
if {[info exists ::env(SLICE_PORT_BUDGETS)]} {
  set budgets $::env(SLICE_PORT_BUDGETS)
}
lassign $budgets top_share least_input least_output

set_input_delay {*}$core -max $top_share $boundary_in
set_input_delay {*}$core -min $least_input $boundary_in
set_output_delay {*}$core -max $top_share $boundary_out
set_output_delay {*}$core -min $least_output $boundary_out
