module oitc_intake
  import oitc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             port_rst_n,
  input  logic                             scan_en,
  input  logic                             enable,
  input  logic [LINKS-1:0]                 frag_valid,
  output logic [LINKS-1:0]                 frag_ready,
  input  logic [LINKS-1:0][FRAG_W-1:0]     frag_data,
  input  logic [LINKS-1:0]                 grant,
  input  logic                             consume,
  output logic [LINKS-1:0]                 quad_valid,
  output logic [LINKS-1:0][TILE_W-1:0]     quad_tile,
  output logic [LINKS-1:0][SLICES-1:0]     quad_target,
  output logic [LINKS-1:0][3:0]            quad_index,
  output logic [LINKS-1:0][4*NODE_W-1:0]   quad_nodes,
  output logic                             barrier,
  output logic [1:0]                       barrier_op,
  output logic [7:0]                       barrier_mode
);

  logic [LINKS-1:0]             head_valid;
  logic [LINKS-1:0][FRAG_W-1:0] head_data;
  logic [LINKS-1:0]             head_config;

  for (genvar i = 0; i < LINKS; i++) begin : g_link
    logic [7:2] tile_x;
    logic [7:1] tile_y;

    oitc_link_buffer u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .port_rst_n (port_rst_n),
      .scan_en    (scan_en),
      .enable     (enable),
      .frag_valid (frag_valid[i]),
      .frag_ready (frag_ready[i]),
      .frag_data  (frag_data[i]),
      .head_valid (head_valid[i]),
      .head_data  (head_data[i]),
      .head_target (quad_target[i]),
      .head_pop   (grant[i] | consume)
    );

    // beat decode, without the x[1:0] and y[0] that the interleave fixes
    assign tile_x = head_data[i][FRAG_X_LSB+2+:6];
    assign tile_y = head_data[i][FRAG_Y_LSB+1+:7];
    assign head_config[i] = head_data[i][FRAG_KIND];
    assign quad_valid[i] = head_valid[i] & ~head_config[i];
    assign quad_tile[i] = {tile_y, tile_x};
    assign quad_index[i] = head_data[i][FRAG_QUAD_LSB+:4];
    assign quad_nodes[i] = head_data[i][4*NODE_W-1:0];
  end

  // configuration barrier
  assign barrier = &(head_valid & head_config);
  assign barrier_op = head_data[0][CFG_OP_LSB+:2];
  assign barrier_mode = head_data[0][7:0];

endmodule
