module oitc_reset (
  input  logic clk,
  input  logic l2_clk,
  input  logic rst_n,
  input  logic l2_rst_n,
  input  logic clear_done,
  output logic core_port_rst_n,
  output logic core_rst_n,
  output logic slice_rst_n,
  output logic l2_port_rst_n,
  output logic l2_core_rst_n,
  output logic fifo_clear,
  output logic fifo_hold,
  output logic read_hold
);

  logic core_middle;
  logic l2_middle;
  logic handshake_request;
  logic request_sync;
  logic handshake_ack;
  logic ack_sync;

  // core reset pipeline
  always_ff @(posedge clk) begin
    core_port_rst_n <= rst_n;
    core_middle <= core_port_rst_n;
    core_rst_n <= core_middle;
    slice_rst_n <= core_middle;
  end

  // l2 reset pipeline
  always_ff @(posedge l2_clk) begin
    l2_port_rst_n <= l2_rst_n;
    l2_middle <= l2_port_rst_n;
    l2_core_rst_n <= l2_middle;
  end

  // The request is held for the whole l2 reset and drops only once the write side has answered, so a
  // random start state still ends in one complete handshake.
  always_ff @(posedge l2_clk) begin
    if (!l2_core_rst_n) begin
      handshake_request <= 1'b1;
    end else if (ack_sync) begin
      handshake_request <= 1'b0;
    end
  end

  oitc_sync u_request_sync (
    .clk (clk),
    .d   (handshake_request),
    .q   (request_sync)
  );

  // The write side answers once both read pointers arrive as zero and the rest of any block that was
  // being written has been dropped.
  always_ff @(posedge clk) begin
    handshake_ack <= request_sync & clear_done;
  end

  oitc_sync u_ack_sync (
    .clk (l2_clk),
    .d   (handshake_ack),
    .q   (ack_sync)
  );

  assign fifo_clear = request_sync;
  assign fifo_hold = request_sync | handshake_ack;
  assign read_hold = ~l2_core_rst_n | handshake_request | ack_sync;

endmodule
