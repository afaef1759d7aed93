# clocks
# The tester drives both clocks in phase at 100 MHz, so they are timed together here.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name l2_clk -period 10000 [get_ports l2_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10% on each side.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# scan enable held high
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival l2_clk]

# every port from the tester
set core_in [get_ports {frag*_valid frag*_data* rst_n scan_en scan_in*}]
set core_out [get_ports frag*_ready]
set_input_delay {*}$core -max 2500 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2500 $core_out
set_output_delay {*}$core -min 0 $core_out

set fabric_in [get_ports {l2_*_ready l2_rst_n}]
set fabric_out [get_ports {l2_*_valid l2_*_data* l2_*_last scan_out*}]
set_input_delay {*}$fabric -max 2500 $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max 2500 $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# clock crossings
# In shift every synchronizer first stage loads scan data, and the two clock trees are not balanced
# against each other, so hold on the functional crossings is dropped. Setup stays timed at 10 ns.
set first_stages [get_pins -hierarchical {*u_write_sync*.stage1*/D *u_ack_sync*.stage1*/D}]
set_false_path -hold -from [get_clocks clk] -to $first_stages
set first_stages [get_pins -hierarchical {*u_read_sync*.stage1*/D *u_request_sync*.stage1*/D}]
set_false_path -hold -from [get_clocks l2_clk] -to $first_stages
