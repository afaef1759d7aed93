# the top's chains: ports, pins and cells, shared by stitching and the traces after it
proc scan_options {} {
  return [dict create in_port scan_in out_port scan_out si_pin SI out_pin QN \
    block_in scan_in block_out scan_out lockup $::env(TOP_SCAN_LOCKUP) lockup_clock clk \
    buffer $::env(TOP_SCAN_END_BUFFER) inverter $::env(TOP_SCAN_END_INVERTER) \
    buffers $::env(TOP_BUFFER_CELLS) inverters $::env(TOP_INVERTER_CELLS) \
    band $::env(TOP_SCAN_BAND) clock_pin CLK avoid {_sync\.stage1}]
}

proc scan_trace_top {} {
  set block [ord::get_db_block]
  set slices [lmap index {0 1 2 3} {$block findInst u_slice$index}]
  set lengths [scan_trace_blocks $::env(TOP_SCAN_CHAINS) $slices [scan_block_lengths $::env(TOP_SLICE_CHAINS)] \
    [scan_options]]
  puts "scan: traced lengths $lengths"
  return $lengths
}
