module oitc_slice_drain
  import oitc_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,
  input  logic                                          beat_drain,
  input  logic                                          close_done,
  input  logic [1:0]                                    close_slot,
  input  logic                                          capture,
  input  logic [LANES-1:0][NODE_SLOTS-1:0][NODE_W-1:0]  lane_list,
  input  logic [LANES-1:0][COUNT_W-1:0]                 lane_count,
  input  logic [LANES-1:0][NODE_W-1:0]                  lane_tail,
  input  logic [LANES-1:0]                              lane_tail_valid,
  input  logic                                          direction,
  input  logic [SLOTS-1:0][TILE_W-1:0]                  slot_tile,
  input  logic [SLOTS-1:0][DEPTH_W-1:0]                 slot_base,
  input  logic [SLOTS-1:0]                              slot_replace,
  output logic [1:0]                                    read_slot,
  output logic [3:0]                                    read_quad,
  output logic                                          drain_req,
  output logic                                          drain_valid,
  output logic [63:0]                                   drain_data,
  output logic                                          drain_last,
  input  logic                                          drain_credit,
  output logic                                          free_valid,
  output logic [1:0]                                    free_slot
);

  localparam int PER_LANE = NODE_SLOTS + 1;
  localparam int POSITIONS = LANES * PER_LANE;
  localparam int ACC_W = 128;

  typedef enum logic [1:0] {
    PACK_IDLE,
    PACK_HEADER,
    PACK_BODY
  } pack_state_t;

  logic [SLOTS-1:0][1:0] queue;
  logic [1:0]            queue_head;
  logic [1:0]            queue_tail;
  logic [2:0]            queue_count;
  logic                  queue_pop;

  logic       request;
  logic       arrival;
  logic       waiting;
  logic       in_flight;
  logic [1:0] flight_slot;
  logic [3:0] flight_quad;

  logic [POSITIONS-1:0][NODE_W-1:0] capture_nodes;
  logic [POSITIONS-1:0]             capture_present;
  logic [DEPTH_W:0]                 far_limit;
  logic                             capture_raw;

  logic                             gated_clk_buffer;
  logic [POSITIONS-1:0][NODE_W-1:0] buffer_nodes;
  logic [LANES-1:0][COUNT_W-1:0]    buffer_counts;
  logic [LANES-1:0]                 buffer_tails;
  logic [POSITIONS-1:0]             buffer_present;
  logic                             buffer_raw;
  logic [1:0]                       buffer_slot;
  logic [3:0]                       buffer_quad;
  logic                             block_ready;
  logic                             buffer_busy;

  pack_state_t          state;
  logic [POSITIONS-1:0] pending;
  logic [POSITIONS-1:0] pick;
  logic [NODE_W-1:0]    picked;
  logic [OFFSET_W-1:0]  block_base;
  logic [OFFSET_W-1:0]  offset;
  logic [63:0]          body_word;
  logic [3:0]           body_bytes;
  logic [1:0]           block_slot;
  logic [3:0]           block_quad;
  logic [ACC_W-1:0]     acc;
  logic [4:0]           acc_bytes;
  logic [ACC_W-1:0]     kept;
  logic [4:0]           kept_bytes;
  logic                 append;
  logic [63:0]          header;

  logic       credit_in;
  logic [3:0] credits;
  logic       send;
  logic       send_last;
  logic [63:0] send_word;

  // queue of closed slots, in close order
  assign arrival = beat_drain && waiting;
  assign queue_pop = arrival && read_quad == 4'd15;

  always_ff @(posedge clk) begin
    if (close_done)
      queue[queue_tail] <= close_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (close_done)
        queue_tail <= queue_tail + 1'b1;
      if (queue_pop)
        queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + {2'b0, close_done} - {2'b0, queue_pop};
    end
  end

  assign read_slot = queue[queue_head];

  // one drain beat at a time, asked for once the buffer can take it
  assign buffer_busy = block_ready || state == PACK_HEADER || (state == PACK_BODY && pending != '0);
  assign request = queue_count != '0 && !waiting && !in_flight && !buffer_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_req <= 1'b0;
      waiting <= 1'b0;
      in_flight <= 1'b0;
      read_quad <= '0;
    end else begin
      drain_req <= request;
      if (request)
        waiting <= 1'b1;
      else if (arrival)
        waiting <= 1'b0;
      if (arrival) begin
        in_flight <= 1'b1;
        read_quad <= read_quad + 1'b1;
      end else if (capture) begin
        in_flight <= 1'b0;
      end
    end
  end

  // a node is too far for a 16-bit offset at or above this depth
  always_ff @(posedge clk) begin
    if (arrival) begin
      flight_slot <= read_slot;
      flight_quad <= read_quad;
      far_limit <= {1'b0, slot_base[read_slot]} + (DEPTH_W+1)'(1 << OFFSET_W);
    end
  end

  // capture view: list nodes then the tail, lane by lane
  always_comb begin
    capture_raw = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < PER_LANE; k++) begin
        if (k < NODE_SLOTS) begin
          capture_nodes[l*PER_LANE + k] = lane_list[l][k];
          capture_present[l*PER_LANE + k] = lane_count[l] > COUNT_W'(k);
        end else begin
          capture_nodes[l*PER_LANE + k] = lane_tail[l];
          capture_present[l*PER_LANE + k] = lane_tail_valid[l];
        end
        if (capture_present[l*PER_LANE + k] && {1'b0, capture_nodes[l*PER_LANE + k][DEPTH_LSB +: DEPTH_W]} >= far_limit)
          capture_raw = 1'b1;
      end
    end
  end

  oitc_clock_gate u_gate_buffer (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_buffer)
  );

  always_ff @(posedge gated_clk_buffer) begin
    buffer_nodes <= capture_nodes;
    buffer_counts <= lane_count;
    buffer_tails <= lane_tail_valid;
    buffer_raw <= capture_raw;
    buffer_slot <= flight_slot;
    buffer_quad <= flight_quad;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < NODE_SLOTS; k++)
        buffer_present[l*PER_LANE + k] = buffer_counts[l] > COUNT_W'(k);
      buffer_present[l*PER_LANE + NODE_SLOTS] = buffer_tails[l];
    end
  end

  // header word
  always_comb begin
    header = '0;
    header[HDR_MARKER] = 1'b0;
    header[HDR_DIRECTION] = direction;
    header[HDR_RAW] = buffer_raw;
    header[HDR_REPLACE] = slot_replace[buffer_slot];
    header[HDR_COUNT_LSB +: LANES*COUNT_W] = buffer_counts;
    header[HDR_TAIL_LSB +: LANES] = buffer_tails;
    header[HDR_QUAD_LSB +: 4] = buffer_quad;
    header[HDR_TILE_LSB +: TILE_W] = slot_tile[buffer_slot];
    header[HDR_BASE_LSB +: DEPTH_W] = slot_base[buffer_slot];
  end

  // serial packer: one node a cycle into the accumulator
  assign pick = pending & (~pending + 1'b1);

  always_comb begin
    picked = '0;
    for (int i = 0; i < POSITIONS; i++) begin
      if (pick[i])
        picked = picked | buffer_nodes[i];
    end
  end

  assign block_base = slot_base[buffer_slot][OFFSET_W-1:0];
  assign offset = picked[DEPTH_LSB +: OFFSET_W] - block_base;
  assign body_word = buffer_raw ? picked : {8'd0, offset, picked[RGBA_LSB +: 32], picked[7:0]};
  assign body_bytes = buffer_raw ? 4'd8 : 4'(PACKED_W / 8);

  always_comb begin
    send = 1'b0;
    send_last = 1'b0;
    send_word = acc[63:0];
    kept = acc;
    kept_bytes = acc_bytes;
    append = 1'b0;
    case (state)
      PACK_HEADER: begin
        send = credits != '0;
        send_last = pending == '0;
        send_word = header;
      end
      PACK_BODY: begin
        send = credits != '0 && (acc_bytes >= 5'd8 || (pending == '0 && acc_bytes != '0));
        send_last = pending == '0 && acc_bytes <= 5'd8;
        if (send) begin
          kept = {64'd0, acc[ACC_W-1:64]};
          kept_bytes = acc_bytes >= 5'd8 ? acc_bytes - 5'd8 : 5'd0;
        end
        append = pending != '0 && kept_bytes <= 5'd8;
      end
      default: begin
      end
    endcase
  end

  // bytes above acc_bytes stay zero, which pads the last word of a block
  always_ff @(posedge clk) begin
    if (state == PACK_IDLE)
      acc <= '0;
    else if (append)
      acc <= kept | ({64'd0, body_word} << {kept_bytes[3:0], 3'b000});
    else
      acc <= kept;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PACK_IDLE;
      block_ready <= 1'b0;
      pending <= '0;
      acc_bytes <= '0;
    end else begin
      if (capture)
        block_ready <= 1'b1;
      case (state)
        PACK_IDLE: begin
          if (block_ready) begin
            state <= PACK_HEADER;
            block_ready <= 1'b0;
            pending <= buffer_present;
          end
        end
        PACK_HEADER: begin
          if (send)
            state <= send_last ? PACK_IDLE : PACK_BODY;
        end
        PACK_BODY: begin
          if (send && send_last)
            state <= PACK_IDLE;
          if (append)
            pending <= pending & ~pick;
          acc_bytes <= append ? kept_bytes + {1'b0, body_bytes} : kept_bytes;
        end
        default: begin
          state <= PACK_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == PACK_IDLE && block_ready) begin
      block_slot <= buffer_slot;
      block_quad <= buffer_quad;
    end
  end

  // credits and port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= 4'(CREDITS);
      drain_valid <= 1'b0;
      drain_last <= 1'b0;
      free_valid <= 1'b0;
      free_slot <= '0;
    end else begin
      credit_in <= drain_credit;
      credits <= credits - {3'b0, send} + {3'b0, credit_in};
      drain_valid <= send;
      drain_last <= send && send_last;
      free_valid <= send && send_last && block_quad == 4'd15;
      if (send && send_last)
        free_slot <= block_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (send)
      drain_data <= send_word;
  end

endmodule
