# clock
create_clock -name clk -period 1111 [get_ports clk]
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

# scan enable held low
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
# Set timing_view to 1 while the slice's timing views are written: a driving cell would be counted
# into every arc of the view, and the top adds its own.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# slice boundary
# The top owns 650 ps of every port path (its register, flight and buffers), the slice the rest.
# The earliest arrivals are the top's too: an input changes no sooner than 20 ps after the mean
# register clock, and an output must hold until 16 ps after it, for the top's receivers.
# A level with longer flights gives its own figures in SLICE_PORT_BUDGETS: the top's share, the least
# input delay and the least output delay, in ps.
set budgets {650 20 -16}
if {[info exists ::env(SLICE_PORT_BUDGETS)]} {
  set budgets $::env(SLICE_PORT_BUDGETS)
}
lassign $budgets top_share least_input least_output

set boundary_in [all_inputs -no_clocks]
set_input_delay {*}$core -max $top_share $boundary_in
set_input_delay {*}$core -min $least_input $boundary_in
set_output_delay {*}$core -max $top_share [all_outputs]
set_output_delay {*}$core -min $least_output [all_outputs]
