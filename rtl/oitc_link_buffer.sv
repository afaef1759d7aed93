module oitc_link_buffer
  import oitc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              scan_en,
  input  logic              enable,
  input  logic              frag_valid,
  output logic              frag_ready,
  input  logic [FRAG_W-1:0] frag_data,
  output logic              head_valid,
  output logic [FRAG_W-1:0] head_data,
  output logic [SLICES-1:0] head_target,
  input  logic              head_pop
);

  logic              skid_valid;
  logic [FRAG_W-1:0] skid_data;
  logic [SLICES-1:0] skid_target;
  logic [SLICES-1:0] frag_target;
  logic [1:0]        frag_slice;
  logic              push;
  logic              head_load;
  logic              skid_load;
  logic              head_valid_next;
  logic              skid_valid_next;

  assign push = frag_valid & frag_ready;

  // A free or popped head loads whatever is offered, and the skid takes every accepted beat because it
  // is empty whenever ready is high. The clock gates then see little of the grant logic.
  assign head_load = head_pop | ~head_valid;
  assign skid_load = push & head_valid & ~head_pop;
  assign head_valid_next = skid_valid | push | (head_valid & ~head_pop);
  assign skid_valid_next = skid_valid ? ~head_pop : skid_load;

  // Target slice, decoded one-hot on the way in to keep the hash off the grant path. Slice =
  // {x[3] ^ y[2], x[2] ^ y[1]}.
  assign frag_slice[1] = frag_data[FRAG_X_LSB+3] ^ frag_data[FRAG_Y_LSB+2];
  assign frag_slice[0] = frag_data[FRAG_X_LSB+2] ^ frag_data[FRAG_Y_LSB+1];

  always_comb begin
    frag_target = '0;
    frag_target[frag_slice] = 1'b1;
  end

  // occupancy and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // Ready also drops on the west reset register, two edges after the pin, so that the link stops
  // before the pipelined reset reaches the buffers.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      frag_ready <= 1'b0;
    end else begin
      frag_ready <= enable & ~skid_valid_next;
    end
  end

  // head and skid entries
  oitc_gated_register #(
    .WIDTH (SLICES + FRAG_W)
  ) u_head (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .d       (skid_valid ? {skid_target, skid_data} : {frag_target, frag_data}),
    .q       ({head_target, head_data})
  );

  oitc_gated_register #(
    .WIDTH (SLICES + FRAG_W)
  ) u_skid (
    .clk     (clk),
    .enable  (push),
    .scan_en (scan_en),
    .d       ({frag_target, frag_data}),
    .q       ({skid_target, skid_data})
  );

endmodule
