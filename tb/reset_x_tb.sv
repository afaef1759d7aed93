module reset_x_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import oitc_pkg::*;

  localparam int RESET_CYCLES = 32;
  localparam int CHECK_CYCLES = 400;
  localparam int CLK_HIGH = 555;
  localparam int CLK_LOW = 556;
  localparam int L2_HIGH = 454;
  localparam int L2_LOW = 455;
  localparam int L2_OFFSET = 137;
  localparam int TIME_LIMIT = 2_000_000;

  logic clk = 1'b0;
  logic l2_clk = 1'b0;
  logic rst_n = 1'b0;
  logic l2_rst_n = 1'b0;

  logic [SCAN_CHAINS-1:0] scan_out;
  logic frag0_ready, frag1_ready, frag2_ready, frag3_ready;
  logic l2_0_valid, l2_0_last, l2_1_valid, l2_1_last;
  logic [NODE_W-1:0] l2_0_data, l2_1_data;

  int errors = 0;
  int clk_checks = 0;
  int l2_checks = 0;
  int ready_cycle = -1;
  bit clk_done = 1'b0;
  bit l2_done = 1'b0;

  oitc_top dut (
    .clk         (clk),
    .l2_clk      (l2_clk),
    .rst_n       (rst_n),
    .l2_rst_n    (l2_rst_n),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .frag0_valid (1'b0),
    .frag0_ready (frag0_ready),
    .frag0_data  ('0),
    .frag1_valid (1'b0),
    .frag1_ready (frag1_ready),
    .frag1_data  ('0),
    .frag2_valid (1'b0),
    .frag2_ready (frag2_ready),
    .frag2_data  ('0),
    .frag3_valid (1'b0),
    .frag3_ready (frag3_ready),
    .frag3_data  ('0),
    .l2_0_valid  (l2_0_valid),
    .l2_0_ready  (1'b1),
    .l2_0_data   (l2_0_data),
    .l2_0_last   (l2_0_last),
    .l2_1_valid  (l2_1_valid),
    .l2_1_ready  (1'b1),
    .l2_1_data   (l2_1_data),
    .l2_1_last   (l2_1_last)
  );

  // clocks
  initial forever begin
    #CLK_LOW clk = 1'b1;
    #CLK_HIGH clk = 1'b0;
  end

  initial begin
    #L2_OFFSET;
    forever begin
      #L2_LOW l2_clk = 1'b1;
      #L2_HIGH l2_clk = 1'b0;
    end
  end

  // Both resets are low from time 0 and rise at a falling edge, so that exactly RESET_CYCLES rising
  // edges of their own clock sample them low.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge l2_clk);
    @(negedge l2_clk);
    l2_rst_n = 1'b1;
  end

  // clk outputs first, then the l2_clk ones; scan_out counts as one output, unknown when any bit is
  localparam string OUTPUT_NAMES [9] = '{"frag0_ready", "frag1_ready", "frag2_ready", "frag3_ready", "l2_0_valid",
                                         "l2_0_last", "l2_1_valid", "l2_1_last", "scan_out"};

  wire [8:0] outputs = {^scan_out, l2_1_last, l2_1_valid, l2_0_last, l2_0_valid, frag3_ready, frag2_ready,
                        frag1_ready, frag0_ready};

  function automatic string unknown(int first, int last);
    string found = "";
    for (int index = first; index <= last; index++) begin
      if ($isunknown(outputs[index])) begin
        found = {found, " ", OUTPUT_NAMES[index]};
      end
    end
    return found;
  endfunction

  // The run must start from unknown registers, or the checks below prove nothing.
  initial begin
    int known;
    #1;
    known = 0;
    for (int index = 0; index < 8; index++) begin
      known += !$isunknown(outputs[index]);
    end
    if (known != 0) begin
      $error("reset_x: %0d of 8 register outputs are known before the first clock edge", known);
      errors++;
    end
  end

  // checks, sampled in the middle of every cycle from the first edge after each release
  initial begin
    @(posedge rst_n);
    @(posedge clk);
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      if (unknown(0, 3) != "") begin
        $error("reset_x: clk cycle %0d after the release of rst_n, unknown:%s", clk_checks + 1, unknown(0, 3));
        errors++;
      end
      if (ready_cycle < 0 && outputs[3:0] === 4'b1111) begin
        ready_cycle = clk_checks + 1;
      end
      clk_checks++;
    end
    clk_done = 1'b1;
  end

  initial begin
    @(posedge l2_rst_n);
    @(posedge l2_clk);
    repeat (CHECK_CYCLES) begin
      @(negedge l2_clk);
      if (unknown(4, 8) != "") begin
        $error("reset_x: l2_clk cycle %0d after the release of l2_rst_n, unknown:%s", l2_checks + 1, unknown(4, 8));
        errors++;
      end
      l2_checks++;
    end
    l2_done = 1'b1;
  end

  // verdict
  initial begin
    fork
      wait (clk_done && l2_done);
      #TIME_LIMIT;
    join_any
    $display("reset_x: %0d clk and %0d l2_clk cycles checked, %0d errors", clk_checks, l2_checks, errors);
    if (ready_cycle > 0) begin
      $display("reset_x: every frag_ready high from clk cycle %0d after the release of rst_n", ready_cycle);
    end else begin
      $display("reset_x: frag_ready not high on every link in the cycles checked");
    end
    if (!clk_done || !l2_done) begin
      $error("reset_x: time limit reached before every cycle was checked");
      errors++;
    end
    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
    end
    $finish;
  end

endmodule
