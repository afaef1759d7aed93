module oitc_crossbar
  import oitc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [LINKS-1:0]                       quad_valid,
  input  logic [LINKS-1:0][TILE_W-1:0]           quad_tile,
  input  logic [LINKS-1:0][SLICES-1:0]           quad_target,
  input  logic [LINKS-1:0][3:0]                  quad_index,
  input  logic [LINKS-1:0][4*NODE_W-1:0]         quad_nodes,
  input  logic [SLICES*SLOTS-1:0][TILE_W-1:0]    slot_tile,
  input  logic [SLICES*SLOTS-1:0]                slot_free,
  input  logic [SLICES*SLOTS-1:0]                slot_open,
  input  logic [SLICES*SLOTS-1:0]                slot_close_ready,
  input  logic [SLICES*SLOTS-1:0]                slot_replace,
  input  logic                                   mode_send,
  input  logic [7:0]                             mode_byte,
  input  logic [SLICES-1:0]                      drain_req,
  output logic [LINKS-1:0]                       grant,
  output logic [SLICES-1:0]                      alloc_valid,
  output logic [SLICES-1:0][1:0]                 alloc_slot,
  output logic [SLICES-1:0][TILE_W-1:0]          alloc_tile,
  output logic [SLICES-1:0]                      touch_valid,
  output logic [SLICES-1:0][1:0]                 touch_slot,
  output logic [SLICES-1:0]                      close_sent,
  output logic [SLICES-1:0][1:0]                 close_slot,
  output logic [SLICES-1:0]                      miss_blocked,
  output logic [SLICES-1:0]                      in_valid,
  output logic [SLICES-1:0][IN_W-1:0]            in_data
);

  logic [SLICES-1:0]                 drain_req_q;
  logic [SLICES-1:0]                 drain_pending;
  logic [SLICES-1:0][LINKS-1:0][LINKS-1:0] ahead;
  logic [SLICES-1:0]                 free_avail;
  logic [SLICES-1:0][1:0]            free_slot;
  logic [SLICES-1:0]                 close_avail;
  logic [LINKS-1:0][SLOTS-1:0]       link_match;
  logic [LINKS-1:0][SLOTS-1:0]       link_open;
  logic [LINKS-1:0]                  hit_any;
  logic [LINKS-1:0]                  hit_open;
  logic [LINKS-1:0][1:0]             hit_slot;
  logic [LINKS-1:0]                  link_request;
  logic [LINKS-1:0]                  target_free;
  logic [LINKS-1:0][1:0]             target_slot;
  logic [LINKS-1:0][1:0]             link_slot;
  logic [LINKS-1:0][IN_W-1:0]        link_beat;
  logic [SLICES-1:0]                 busy;
  logic [SLICES-1:0][LINKS-1:0]      slice_request;
  logic [SLICES-1:0][LINKS-1:0]      slice_grant;
  logic [SLICES-1:0]                 drain_sent;
  logic [SLICES-1:0][IN_W-1:0]       beat_next;
  logic [SLICES-1:0]                 valid_next;

  // free and closable slots per slice
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      free_avail[s] = |slot_free[s*SLOTS+:SLOTS];
      close_avail[s] = |slot_close_ready[s*SLOTS+:SLOTS];
      free_slot[s] = '0;
      close_slot[s] = '0;
      for (int k = SLOTS - 1; k >= 0; k--) begin
        if (slot_free[s*SLOTS+k]) begin
          free_slot[s] = 2'(k);
        end
        if (slot_close_ready[s*SLOTS+k]) begin
          close_slot[s] = 2'(k);
        end
      end
    end
  end

  // slot-table lookup
  always_comb begin
    for (int i = 0; i < LINKS; i++) begin
      for (int k = 0; k < SLOTS; k++) begin
        link_match[i][k] = 1'b0;
        link_open[i][k] = 1'b0;
        for (int s = 0; s < SLICES; s++) begin
          if (quad_target[i][s] && !slot_free[s*SLOTS+k] && slot_tile[s*SLOTS+k] == quad_tile[i]) begin
            link_match[i][k] = 1'b1;
            link_open[i][k] = slot_open[s*SLOTS+k];
          end
        end
      end
      hit_any[i] = |link_match[i];
      hit_open[i] = |link_open[i];
      hit_slot[i] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        if (link_match[i][k]) begin
          hit_slot[i] = 2'(k);
        end
      end
      target_free[i] = |(quad_target[i] & free_avail);
      target_slot[i] = '0;
      for (int s = 0; s < SLICES; s++) begin
        target_slot[i] = target_slot[i] | ({2{quad_target[i][s]}} & free_slot[s]);
      end
      link_slot[i] = hit_any[i] ? hit_slot[i] : target_slot[i];
      link_request[i] = quad_valid[i] & (hit_open[i] | (~hit_any[i] & target_free[i]));
    end
  end

  // quad beat of each link
  always_comb begin
    for (int i = 0; i < LINKS; i++) begin
      link_beat[i] = '0;
      link_beat[i][IN_TYPE_LSB+:2] = BEAT_QUAD;
      link_beat[i][IN_SLOT_LSB+:2] = link_slot[i];
      link_beat[i][IN_FLAG] = ~hit_any[i];
      link_beat[i][IN_TILE_LSB+:TILE_W] = quad_tile[i];
      link_beat[i][IN_QUAD_LSB+:4] = quad_index[i];
      link_beat[i][4*NODE_W-1:0] = quad_nodes[i];
    end
  end

  // per-slice grant
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      busy[s] = mode_send | drain_pending[s] | close_avail[s];
      miss_blocked[s] = 1'b0;
      for (int i = 0; i < LINKS; i++) begin
        slice_request[s][i] = link_request[i] & quad_target[i][s] & ~busy[s];
        if (quad_valid[i] && quad_target[i][s] && !hit_any[i] && !free_avail[s]) begin
          miss_blocked[s] = 1'b1;
        end
      end
      // a link wins when no requesting link stands ahead of it
      for (int i = 0; i < LINKS; i++) begin
        slice_grant[s][i] = slice_request[s][i];
        for (int j = 0; j < LINKS; j++) begin
          if (j != i && slice_request[s][j] && ahead[s][j][i]) begin
            slice_grant[s][i] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    grant = '0;
    for (int s = 0; s < SLICES; s++) begin
      grant = grant | slice_grant[s];
    end
  end

  // residency events
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      touch_valid[s] = |slice_grant[s];
      alloc_valid[s] = 1'b0;
      touch_slot[s] = '0;
      alloc_tile[s] = '0;
      for (int i = 0; i < LINKS; i++) begin
        if (slice_grant[s][i]) begin
          alloc_valid[s] = ~hit_any[i];
          touch_slot[s] = link_slot[i];
          alloc_tile[s] = quad_tile[i];
        end
      end
      alloc_slot[s] = free_slot[s];
      drain_sent[s] = drain_pending[s] & ~mode_send;
      close_sent[s] = close_avail[s] & ~mode_send & ~drain_pending[s];
    end
  end

  // MODE goes first, then DRAIN, CLOSE and QUAD. A busy slice grants no link, so the quad mux gives
  // zeros under the other three and the node bits need no priority select.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      beat_next[s] = '0;
      for (int i = 0; i < LINKS; i++) begin
        beat_next[s] = beat_next[s] | ({IN_W{slice_grant[s][i]}} & link_beat[i]);
      end
      if (mode_send) begin
        beat_next[s][IN_TYPE_LSB+:2] = BEAT_MODE;
        beat_next[s][7:0] = mode_byte;
      end else if (drain_pending[s]) begin
        beat_next[s][IN_TYPE_LSB+:2] = BEAT_DRAIN;
      end else if (close_avail[s]) begin
        beat_next[s][IN_TYPE_LSB+:2] = BEAT_CLOSE;
        beat_next[s][IN_SLOT_LSB+:2] = close_slot[s];
        beat_next[s][IN_FLAG] = slot_replace[s*SLOTS+int'(close_slot[s])];
        beat_next[s][IN_TILE_LSB+:TILE_W] = slot_tile[s*SLOTS+int'(close_slot[s])];
      end
      valid_next[s] = busy[s] | (|slice_grant[s]);
    end
  end

  // drain requests and grant order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_req_q <= '0;
      drain_pending <= '0;
      for (int s = 0; s < SLICES; s++) begin
        for (int j = 0; j < LINKS; j++) begin
          for (int i = 0; i < LINKS; i++) begin
            ahead[s][j][i] <= j < i;
          end
        end
      end
    end else begin
      drain_req_q <= drain_req;
      drain_pending <= (drain_pending & ~drain_sent) | drain_req_q;
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < LINKS; i++) begin
          if (slice_grant[s][i]) begin
            for (int j = 0; j < LINKS; j++) begin
              if (j != i) begin
                ahead[s][i][j] <= 1'b0;
                ahead[s][j][i] <= 1'b1;
              end
            end
          end
        end
      end
    end
  end

  // crossbar output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= beat_next;
  end

endmodule
