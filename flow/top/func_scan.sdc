# The chains end on l2_clk registers, so their outputs are timed on that clock.
source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival l2_clk]
set_output_delay {*}$fabric -max 450 [get_ports scan_out*]
set_output_delay {*}$fabric -min 0 [get_ports scan_out*]

# The lockup latches carry scan data alone, which the l2_clk registers take only while scan_en is
# high, and the shift constraints time that with both clocks in phase.
set_false_path -from [get_cells scan_lockup_*] -to [get_clocks l2_clk]
