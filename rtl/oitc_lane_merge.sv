module oitc_lane_merge
  import oitc_pkg::*;
(
  input  logic              direction,
  input  logic [NODE_W-1:0] tail,
  input  logic              tail_valid,
  input  logic [NODE_W-1:0] evicted,
  input  logic              evicted_valid,
  output logic [NODE_W-1:0] merged,
  output logic              merged_valid
);

  logic [DEPTH_W-1:0] tail_depth;
  logic [DEPTH_W-1:0] evicted_depth;
  logic               evicted_nearer;
  logic [7:0]         transparency;
  logic [31:0]        blended_color;
  logic [NODE_W-1:0]  blended;

  assign tail_depth = tail[DEPTH_LSB +: DEPTH_W];
  assign evicted_depth = evicted[DEPTH_LSB +: DEPTH_W];

  // nearer depth, the tail's on a tie
  assign evicted_nearer = direction ? (evicted_depth > tail_depth) : (evicted_depth < tail_depth);

  // 255 - alpha of the tail
  assign transparency = ~tail[RGBA_LSB +: 8];

  // tail over evicted, per channel with an exact divide by 255
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [7:0]  tail_channel;
    logic [7:0]  evicted_channel;
    logic [15:0] product;
    logic [15:0] rounded;
    logic [7:0]  scaled;
    logic [8:0]  sum;

    assign tail_channel = tail[RGBA_LSB + 8*c +: 8];
    assign evicted_channel = evicted[RGBA_LSB + 8*c +: 8];
    assign product = evicted_channel * transparency;
    assign rounded = product + 16'd128;
    assign scaled = 8'((rounded + (rounded >> 8)) >> 8);
    assign sum = {1'b0, tail_channel} + {1'b0, scaled};
    assign blended_color[8*c +: 8] = sum[8] ? 8'hFF : sum[7:0];
  end

  assign blended[DEPTH_LSB +: DEPTH_W] = evicted_nearer ? evicted_depth : tail_depth;
  assign blended[RGBA_LSB +: 32] = blended_color;
  assign blended[7:0] = tail[7:0] | evicted[7:0];

  assign merged = !evicted_valid ? tail : (!tail_valid ? evicted : blended);
  assign merged_valid = tail_valid | evicted_valid;

endmodule
