# clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name l2_clk -period 909 [get_ports l2_clk]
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

# scan enable held low
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival l2_clk]

# fragment links from the shader export
set frag_in [get_ports {frag*_valid frag*_data*}]
set_input_delay {*}$core -max 450 $frag_in
set_input_delay {*}$core -min 0 $frag_in
set_output_delay {*}$core -max 450 [get_ports frag*_ready]
set_output_delay {*}$core -min 0 [get_ports frag*_ready]

# core reset and scan ports
set core_misc [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$core -max 450 $core_misc
set_input_delay {*}$core -min 0 $core_misc

# drain channels to the L2 fabric, and its reset
set fabric_in [get_ports {l2_*_ready l2_rst_n}]
set fabric_out [get_ports {l2_*_valid l2_*_data* l2_*_last}]
set_input_delay {*}$fabric -max 410 $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max 410 $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# clock crossings
# Only oitc_sync first stages take data from the other clock. Each crossing is bounded to one l2_clk
# period from the launching register, whatever the trees' latencies, so that no two steps of a Gray
# pointer are ever in flight at once. Hold between unrelated clocks means nothing, so it is dropped.
# write pointer, Gray coded, clk to l2_clk
set write_pointer [get_pins -hierarchical {*u_write_sync*.stage1*/D}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to $write_pointer
set_false_path -hold -from [get_clocks clk] -to $write_pointer

# read pointer, Gray coded, l2_clk to clk
set read_pointer [get_pins -hierarchical {*u_read_sync*.stage1*/D}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks l2_clk] -to $read_pointer
set_false_path -hold -from [get_clocks l2_clk] -to $read_pointer

# L2 reset handshake: request level from l2_clk, acknowledge level back from clk
set request [get_pins -hierarchical {*u_request_sync*.stage1*/D}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks l2_clk] -to $request
set_false_path -hold -from [get_clocks l2_clk] -to $request
set acknowledge [get_pins -hierarchical {*u_ack_sync*.stage1*/D}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge
set_false_path -hold -from [get_clocks clk] -to $acknowledge

# scan chains
# Each chain ends on l2_clk registers, so its output is timed on that clock.
set_output_delay {*}$fabric -max 450 [get_ports scan_out*]
set_output_delay {*}$fabric -min 0 [get_ports scan_out*]
if {[llength [get_cells -quiet scan_lockup_*]] > 0} {
  # a crossing like the others, bounded to one l2_clk period
  set lockup [get_cells scan_lockup_*]
  set_max_delay 909 -ignore_clock_latency -from $lockup -to [get_clocks l2_clk]
  set_false_path -hold -from $lockup -to [get_clocks l2_clk]
}
