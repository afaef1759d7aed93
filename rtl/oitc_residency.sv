module oitc_residency
  import oitc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [SLICES-1:0]                   alloc_valid,
  input  logic [SLICES-1:0][1:0]              alloc_slot,
  input  logic [SLICES-1:0][TILE_W-1:0]       alloc_tile,
  input  logic [SLICES-1:0]                   touch_valid,
  input  logic [SLICES-1:0][1:0]              touch_slot,
  input  logic [SLICES-1:0]                   close_sent,
  input  logic [SLICES-1:0][1:0]              close_slot,
  input  logic [SLICES-1:0]                   miss_blocked,
  input  logic [SLICES-1:0]                   free_valid,
  input  logic [SLICES-1:0][1:0]              free_slot,
  input  logic                                close_all,
  input  logic                                clear_start,
  output logic [SLICES*SLOTS-1:0][TILE_W-1:0] slot_tile,
  output logic [SLICES*SLOTS-1:0]             slot_free,
  output logic [SLICES*SLOTS-1:0]             slot_open,
  output logic [SLICES*SLOTS-1:0]             slot_close_ready,
  output logic [SLICES*SLOTS-1:0]             slot_replace,
  output logic                                all_free,
  output logic                                clear_busy
);

  localparam int ENTRIES = SLICES * SLOTS;

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_OPEN = 2'd1;
  localparam logic [1:0] SLOT_CLOSING = 2'd2;
  localparam logic [1:0] SLOT_DRAINING = 2'd3;

  localparam logic [1:0] RMW_IDLE = 2'd0;
  localparam logic [1:0] RMW_READ = 2'd1;
  localparam logic [1:0] RMW_WRITE = 2'd2;

  logic [ENTRIES-1:0][1:0]          slot_state;
  logic [ENTRIES-1:0]               header_pending;
  logic [ENTRIES-1:0]               header_done;
  logic [SLICES-1:0][SLOTS-1:0][SLOTS-1:0] recent;
  logic [SLICES-1:0][SLOTS-1:0][SLOTS-1:0] recent_now;
  logic [SLICES-1:0]                free_valid_q;
  logic [SLICES-1:0]                touch_valid_q;
  logic [SLICES-1:0][1:0]           touch_slot_q;
  logic [SLICES-1:0][1:0]           free_slot_q;
  logic [SLICES-1:0]                closing_any;
  logic [SLICES-1:0][SLOTS-1:0]     eligible;
  logic [SLICES-1:0][SLOTS-1:0]     least_recent;
  logic [ENTRIES-1:0]               lru_close;
  logic [ENTRIES-1:0]               tile_load;
  logic [1:0]                       rmw_phase;
  logic [3:0]                       rmw_slot;
  logic [7:0]                       rmw_addr;
  logic [4:0]                       rmw_bit;
  logic                             pick_valid;
  logic [3:0]                       pick_slot;
  logic                             pick_enable;
  logic [7:0]                       clear_addr;
  logic                             ram_ce;
  logic                             ram_we;
  logic [7:0]                       ram_addr;
  logic [31:0]                      ram_wdata;
  logic [31:0]                      ram_rdata;
  logic [31:0]                      bit_mask;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign slot_free[e] = slot_state[e] == SLOT_FREE;
    assign slot_open[e] = slot_state[e] == SLOT_OPEN;
    assign slot_close_ready[e] = (slot_state[e] == SLOT_CLOSING) & header_done[e];
    assign tile_load[e] = alloc_valid[e/SLOTS] & (alloc_slot[e/SLOTS] == 2'(e % SLOTS));

    // The tile index follows the allocating link while the slot is free, so that its gate waits on
    // the slot state alone and not on the grant. A free slot's index is never compared.
    oitc_gated_register #(
      .WIDTH (TILE_W)
    ) u_tile (
      .clk     (clk),
      .enable  (slot_free[e]),
      .scan_en (scan_en),
      .d       (alloc_tile[e/SLOTS]),
      .q       (slot_tile[e])
    );
  end

  // close the least recently used open slot whose header is done
  always_comb begin
    lru_close = '0;
    for (int s = 0; s < SLICES; s++) begin
      closing_any[s] = 1'b0;
      for (int k = 0; k < SLOTS; k++) begin
        closing_any[s] = closing_any[s] | slot_state[s*SLOTS+k][1];
        eligible[s][k] = (slot_state[s*SLOTS+k] == SLOT_OPEN) & header_done[s*SLOTS+k];
      end
      recent_now[s] = recent[s];
      if (touch_valid_q[s]) begin
        for (int j = 0; j < SLOTS; j++) begin
          if (2'(j) != touch_slot_q[s]) begin
            recent_now[s][touch_slot_q[s]][j] = 1'b1;
            recent_now[s][j][touch_slot_q[s]] = 1'b0;
          end
        end
      end
      for (int k = 0; k < SLOTS; k++) begin
        least_recent[s][k] = eligible[s][k];
        for (int j = 0; j < SLOTS; j++) begin
          if (j != k && eligible[s][j] && !recent_now[s][j][k]) begin
            least_recent[s][k] = 1'b0;
          end
        end
      end
      if (miss_blocked[s] && !closing_any[s]) begin
        for (int k = SLOTS - 1; k >= 0; k--) begin
          if (least_recent[s][k]) begin
            lru_close[s*SLOTS+:SLOTS] = '0;
            lru_close[s*SLOTS+k] = 1'b1;
          end
        end
      end
    end
  end

  // slot states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state <= '0;
      free_valid_q <= '0;
    end else begin
      free_valid_q <= free_valid;
      for (int e = 0; e < ENTRIES; e++) begin
        if (tile_load[e]) begin
          slot_state[e] <= SLOT_OPEN;
        end else if (free_valid_q[e/SLOTS] && free_slot_q[e/SLOTS] == 2'(e % SLOTS)) begin
          slot_state[e] <= SLOT_FREE;
        end else if (close_sent[e/SLOTS] && close_slot[e/SLOTS] == 2'(e % SLOTS)) begin
          slot_state[e] <= SLOT_DRAINING;
        end else if (slot_state[e] == SLOT_OPEN && (close_all || lru_close[e])) begin
          slot_state[e] <= SLOT_CLOSING;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    free_slot_q <= free_slot;
  end

  // Recency order, one touch per slice and cycle. The touch is registered first to keep it off the
  // grant path, and the choice of a slot to close above sees it through a bypass, so that a miss right
  // behind a hit still finds the exact order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touch_valid_q <= '0;
    end else begin
      touch_valid_q <= touch_valid;
    end
    touch_slot_q <= touch_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < SLOTS; k++) begin
          for (int j = 0; j < SLOTS; j++) begin
            recent[s][k][j] <= k > j;
          end
        end
      end
    end else begin
      recent <= recent_now;
    end
  end

  // header read-modify-write, one slot at a time
  always_comb begin
    pick_valid = |header_pending;
    pick_slot = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (header_pending[e]) begin
        pick_slot = 4'(e);
      end
    end
  end

  assign pick_enable = pick_valid & ~clear_busy & (rmw_phase != RMW_READ);
  assign bit_mask = 32'd1 << rmw_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_phase <= RMW_IDLE;
      header_pending <= '0;
      header_done <= '0;
    end else begin
      if (pick_enable) begin
        rmw_phase <= RMW_READ;
      end else if (rmw_phase == RMW_READ) begin
        rmw_phase <= RMW_WRITE;
      end else begin
        rmw_phase <= RMW_IDLE;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (tile_load[e]) begin
          header_pending[e] <= 1'b1;
          header_done[e] <= 1'b0;
        end else begin
          if (pick_enable && pick_slot == 4'(e)) begin
            header_pending[e] <= 1'b0;
          end
          if (rmw_phase == RMW_WRITE && rmw_slot == 4'(e)) begin
            header_done[e] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_enable) begin
      rmw_slot <= pick_slot;
      rmw_addr <= slot_tile[pick_slot][TILE_W-1:5];
      rmw_bit <= slot_tile[pick_slot][4:0];
    end
    if (rmw_phase == RMW_WRITE) begin
      slot_replace[rmw_slot] <= ~|(ram_rdata & bit_mask);
    end
  end

  // header clear after reset and on CLEAR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_addr <= '0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_addr <= '0;
    end else if (clear_busy) begin
      clear_busy <= clear_addr != 8'(HEADER_WORDS - 1);
      clear_addr <= clear_addr + 8'd1;
    end
  end

  // header SRAM
  assign ram_ce = clear_busy | (rmw_phase != RMW_IDLE);
  assign ram_we = clear_busy | (rmw_phase == RMW_WRITE);
  assign ram_addr = clear_busy ? clear_addr : rmw_addr;
  assign ram_wdata = clear_busy ? '0 : (ram_rdata | bit_mask);

  oitc_ram256 u_header (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  assign all_free = &slot_free;

endmodule
