module oitc_slice
  import oitc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   in_valid,
  input  logic [IN_W-1:0]        in_data,
  output logic                   drain_req,
  output logic                   drain_valid,
  output logic                   drain_last,
  output logic [63:0]            drain_data,
  input  logic                   drain_credit,
  output logic                   free_valid,
  output logic [1:0]             free_slot
);

  logic              local_rst_n;
  logic              gated_clk_input;
  logic              beat_valid;
  logic [IN_W-1:0]   beat;
  logic [1:0]        beat_type;
  logic [1:0]        beat_slot;
  logic              beat_flag;
  logic [TILE_W-1:0] beat_tile;
  logic [3:0]        beat_quad;
  logic              beat_drain;
  logic [1:0]        lane_slot;
  logic [3:0]        lane_quad;
  logic [1:0]        read_slot;
  logic [3:0]        read_quad;

  logic [3:0]      beat_kind;
  logic [6:3][3:0] stage_kind;
  logic [6:3][1:0] stage_slot;
  logic [4:3]      stage_open;

  // the whole mode byte is held, though only the direction is read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] mode;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       direction;

  logic [LANES-1:0][DEPTH_W-1:0]                 insert_depth;
  logic [LANES-1:0][7:0]                         insert_coverage;
  logic [LANES-1:0][NODE_SLOTS-1:0][NODE_W-1:0]  lane_list;
  logic [LANES-1:0][COUNT_W-1:0]                 lane_count;
  logic [LANES-1:0][NODE_W-1:0]                  lane_tail;
  logic [LANES-1:0]                              lane_tail_valid;

  logic [SLOTS-1:0][TILE_W-1:0]  slot_tile;
  logic [SLOTS-1:0][DEPTH_W-1:0] slot_base;
  logic [SLOTS-1:0]              slot_replace;
  logic [DEPTH_W-1:0]            quad_nearest;

  // reset register beside the pin, so the reset tree has a whole cycle
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // input register
  oitc_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_input)
  );

  always_ff @(posedge gated_clk_input) begin
    beat <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= in_valid;
  end

  // lane decode
  assign beat_type = beat[IN_TYPE_LSB +: 2];
  assign beat_slot = beat[IN_SLOT_LSB +: 2];
  assign beat_flag = beat[IN_FLAG];
  assign beat_tile = beat[IN_TILE_LSB +: TILE_W];
  assign beat_quad = beat[IN_QUAD_LSB +: 4];
  assign beat_drain = beat_valid && beat_type == BEAT_DRAIN;

  // a drain beat reads the slot and quad that the drain unit asked for
  assign lane_slot = beat_drain ? read_slot : beat_slot;
  assign lane_quad = beat_drain ? read_quad : beat_quad;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    oitc_lane u_lane (
      .clk             (clk),
      .rst_n           (local_rst_n),
      .scan_en         (scan_en),
      .beat_valid      (beat_valid),
      .beat_type       (beat_type),
      .beat_open       (beat_flag),
      .beat_slot       (lane_slot),
      .beat_quad       (lane_quad),
      .beat_node       (beat[NODE_W*l +: NODE_W]),
      .direction       (direction),
      .insert_depth    (insert_depth[l]),
      .insert_coverage (insert_coverage[l]),
      .copy_list       (lane_list[l]),
      .copy_count      (lane_count[l]),
      .tail_node       (lane_tail[l]),
      .tail_valid      (lane_tail_valid[l])
    );
  end

  // beat kind, slot and open flag down to E6, one-hot by beat type
  assign beat_kind = beat_valid ? 4'(1 << beat_type) : 4'd0;

  always_ff @(posedge clk) begin
    if (!local_rst_n)
      stage_kind <= '0;
    else
      stage_kind <= {stage_kind[5:3], beat_kind};
  end

  always_ff @(posedge clk) begin
    stage_slot <= {stage_slot[5:3], beat_slot};
    stage_open <= {stage_open[3], beat_flag};
  end

  // mode register, loaded as the mode beat reaches the insertion stage
  always_ff @(posedge clk) begin
    if (!local_rst_n)
      mode <= '0;
    else if (stage_kind[4][BEAT_MODE])
      mode <= insert_coverage[0];
  end

  assign direction = mode[0];

  // per-slot tile index and replace flag
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic               gated_clk_tile;
    logic               gated_clk_base;
    logic [TILE_W-1:0]  tile;
    logic [DEPTH_W-1:0] base;
    logic               open_here;
    logic               insert_here;

    assign open_here = beat_valid && beat_type == BEAT_QUAD && beat_flag && beat_slot == 2'(s);
    assign insert_here = stage_kind[4][BEAT_QUAD] && stage_slot[4] == 2'(s);

    oitc_clock_gate u_gate_tile (
      .clk         (clk),
      .enable      (open_here),
      .test_enable (scan_en),
      .gated_clk   (gated_clk_tile)
    );

    always_ff @(posedge gated_clk_tile) begin
      tile <= beat_tile;
    end

    assign slot_tile[s] = tile;

    always_ff @(posedge clk) begin
      if (beat_valid && beat_type == BEAT_CLOSE && beat_slot == 2'(s))
        slot_replace[s] <= beat_flag;
    end

    // nearest depth since the slot was opened
    oitc_clock_gate u_gate_base (
      .clk         (clk),
      .enable      (insert_here),
      .test_enable (scan_en),
      .gated_clk   (gated_clk_base)
    );

    always_ff @(posedge gated_clk_base) begin
      if (stage_open[4] || quad_nearest < base)
        base <= quad_nearest;
    end

    assign slot_base[s] = base;
  end

  // smallest covered depth of the quad at the insertion stage
  always_comb begin
    quad_nearest = {DEPTH_W{1'b1}};
    for (int l = 0; l < LANES; l++) begin
      if (insert_coverage[l] != 8'd0 && insert_depth[l] < quad_nearest)
        quad_nearest = insert_depth[l];
    end
  end

  oitc_slice_drain u_drain (
    .clk             (clk),
    .rst_n           (local_rst_n),
    .scan_en         (scan_en),
    .beat_drain      (beat_drain),
    .close_done      (stage_kind[6][BEAT_CLOSE]),
    .close_slot      (stage_slot[6]),
    .capture         (stage_kind[6][BEAT_DRAIN]),
    .lane_list       (lane_list),
    .lane_count      (lane_count),
    .lane_tail       (lane_tail),
    .lane_tail_valid (lane_tail_valid),
    .direction       (direction),
    .slot_tile       (slot_tile),
    .slot_base       (slot_base),
    .slot_replace    (slot_replace),
    .read_slot       (read_slot),
    .read_quad       (read_quad),
    .drain_req       (drain_req),
    .drain_valid     (drain_valid),
    .drain_data      (drain_data),
    .drain_last      (drain_last),
    .drain_credit    (drain_credit),
    .free_valid      (free_valid),
    .free_slot       (free_slot)
  );

  assign scan_out = '0;

endmodule
