module loop_port_trace;

  oitc_top_tb bench ();

  integer trace;
  longint cycle = 0;

  initial trace = $fopen("ports.txt", "w");

  // every port of the four slices and the links' ready, sampled in the middle of each clk cycle
  always @(negedge bench.clk) begin
    $fwrite(trace, "%0d reset %b scan %b %h %h %h %h %h ready %h in %h %h drain %h %h %h %h %h free %h %h\n", cycle,
      bench.dut.slice_rst_n, bench.dut.scan_en, bench.dut.scan_in, bench.dut.scan_link[0],
      bench.dut.scan_link[1], bench.dut.scan_link[2], bench.dut.scan_link[3], bench.dut.frag_ready,
      bench.dut.in_valid, bench.dut.in_data, bench.dut.drain_req, bench.dut.drain_valid,
      bench.dut.drain_last, bench.dut.drain_data, bench.dut.drain_credit, bench.dut.free_valid,
      bench.dut.free_slot);
    cycle <= cycle + 1;
  end

  final $fclose(trace);

endmodule
