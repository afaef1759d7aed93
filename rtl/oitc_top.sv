module oitc_top
  import oitc_pkg::*;
(
  input  logic                   clk,
  input  logic                   l2_clk,
  input  logic                   rst_n,
  input  logic                   l2_rst_n,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   frag0_valid,
  output logic                   frag0_ready,
  input  logic [FRAG_W-1:0]      frag0_data,
  input  logic                   frag1_valid,
  output logic                   frag1_ready,
  input  logic [FRAG_W-1:0]      frag1_data,
  input  logic                   frag2_valid,
  output logic                   frag2_ready,
  input  logic [FRAG_W-1:0]      frag2_data,
  input  logic                   frag3_valid,
  output logic                   frag3_ready,
  input  logic [FRAG_W-1:0]      frag3_data,
  output logic                   l2_0_valid,
  input  logic                   l2_0_ready,
  output logic [NODE_W-1:0]      l2_0_data,
  output logic                   l2_0_last,
  output logic                   l2_1_valid,
  input  logic                   l2_1_ready,
  output logic [NODE_W-1:0]      l2_1_data,
  output logic                   l2_1_last
);

  logic                                core_port_rst_n;
  logic                                core_rst_n;
  logic                                slice_rst_n;
  logic                                l2_port_rst_n;
  logic                                l2_core_rst_n;
  logic                                fifo_clear;
  logic                                fifo_hold;
  logic                                read_hold;
  logic [LINKS-1:0]                    frag_valid;
  logic [LINKS-1:0]                    frag_ready;
  logic [LINKS-1:0][FRAG_W-1:0]        frag_data;
  logic [LINKS-1:0]                    quad_valid;
  logic [LINKS-1:0][TILE_W-1:0]        quad_tile;
  logic [LINKS-1:0][SLICES-1:0]        quad_target;
  logic [LINKS-1:0][3:0]               quad_index;
  logic [LINKS-1:0][4*NODE_W-1:0]      quad_nodes;
  logic [LINKS-1:0]                    grant;
  logic                                barrier;
  logic [1:0]                          barrier_op;
  logic [7:0]                          barrier_mode;
  logic [SLICES*SLOTS-1:0][TILE_W-1:0] slot_tile;
  logic [SLICES*SLOTS-1:0]             slot_free;
  logic [SLICES*SLOTS-1:0]             slot_open;
  logic [SLICES*SLOTS-1:0]             slot_close_ready;
  logic [SLICES*SLOTS-1:0]             slot_replace;
  logic [SLICES-1:0]                   alloc_valid;
  logic [SLICES-1:0][1:0]              alloc_slot;
  logic [SLICES-1:0][TILE_W-1:0]       alloc_tile;
  logic [SLICES-1:0]                   touch_valid;
  logic [SLICES-1:0][1:0]              touch_slot;
  logic [SLICES-1:0]                   close_sent;
  logic [SLICES-1:0][1:0]              close_slot;
  logic [SLICES-1:0]                   miss_blocked;
  logic                                all_free;
  logic                                clear_busy;
  logic                                close_all;
  logic                                clear_start;
  logic [CHANNELS-1:0]                 marker_req;
  logic                                marker_clear;
  logic [CHANNELS-1:0]                 marker_done;
  logic [CHANNELS-1:0]                 channel_idle;
  logic [CHANNELS-1:0]                 read_zero;
  logic [CHANNELS-1:0]                 writing;
  logic                                mode_send;
  logic [7:0]                          mode_byte;
  logic                                consume;
  logic [SLICES-1:0]                   in_valid;
  logic [SLICES-1:0][IN_W-1:0]         in_data;
  logic [SLICES-1:0]                   drain_req;
  logic [SLICES-1:0]                   drain_valid;
  logic [SLICES-1:0]                   drain_last;
  logic [SLICES-1:0][NODE_W-1:0]       drain_data;
  logic [SLICES-1:0]                   drain_credit;
  logic [SLICES-1:0]                   free_valid;
  logic [SLICES-1:0][1:0]              free_slot;
  logic [SLICES-1:0]                   source_valid;
  logic [SLICES-1:0]                   source_last;
  logic [SLICES-1:0][NODE_W-1:0]       source_data;
  logic [SLICES-1:0]                   source_empty;
  logic [SLICES-1:0]                   source_pop;
  logic [CHANNELS-1:0]                 l2_valid;
  logic [CHANNELS-1:0]                 l2_ready;
  logic [CHANNELS-1:0]                 l2_last;
  logic [CHANNELS-1:0][NODE_W-1:0]     l2_data;
  logic [SCAN_CHAINS-1:0]              scan_link [SLICES-1:0];

  // link ports
  assign frag_valid = {frag3_valid, frag2_valid, frag1_valid, frag0_valid};
  assign frag_data = {frag3_data, frag2_data, frag1_data, frag0_data};
  assign frag0_ready = frag_ready[0];
  assign frag1_ready = frag_ready[1];
  assign frag2_ready = frag_ready[2];
  assign frag3_ready = frag_ready[3];

  // drain ports
  assign l2_ready = {l2_1_ready, l2_0_ready};
  assign l2_0_valid = l2_valid[0];
  assign l2_0_last = l2_last[0];
  assign l2_0_data = l2_data[0];
  assign l2_1_valid = l2_valid[1];
  assign l2_1_last = l2_last[1];
  assign l2_1_data = l2_data[1];

  oitc_reset u_reset (
    .clk             (clk),
    .l2_clk          (l2_clk),
    .rst_n           (rst_n),
    .l2_rst_n        (l2_rst_n),
    .clear_done      (&(read_zero & ~writing)),
    .core_port_rst_n (core_port_rst_n),
    .core_rst_n      (core_rst_n),
    .slice_rst_n     (slice_rst_n),
    .l2_port_rst_n   (l2_port_rst_n),
    .l2_core_rst_n   (l2_core_rst_n),
    .fifo_clear      (fifo_clear),
    .fifo_hold       (fifo_hold),
    .read_hold       (read_hold)
  );

  oitc_intake u_intake (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (core_port_rst_n),
    .scan_en      (scan_en),
    .enable       (~clear_busy),
    .frag_valid   (frag_valid),
    .frag_ready   (frag_ready),
    .frag_data    (frag_data),
    .grant        (grant),
    .consume      (consume),
    .quad_valid   (quad_valid),
    .quad_tile    (quad_tile),
    .quad_target  (quad_target),
    .quad_index   (quad_index),
    .quad_nodes   (quad_nodes),
    .barrier      (barrier),
    .barrier_op   (barrier_op),
    .barrier_mode (barrier_mode)
  );

  oitc_crossbar u_crossbar (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .quad_valid       (quad_valid),
    .quad_tile        (quad_tile),
    .quad_target      (quad_target),
    .quad_index       (quad_index),
    .quad_nodes       (quad_nodes),
    .slot_tile        (slot_tile),
    .slot_free        (slot_free),
    .slot_open        (slot_open),
    .slot_close_ready (slot_close_ready),
    .slot_replace     (slot_replace),
    .mode_send        (mode_send),
    .mode_byte        (mode_byte),
    .drain_req        (drain_req),
    .grant            (grant),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .alloc_tile       (alloc_tile),
    .touch_valid      (touch_valid),
    .touch_slot       (touch_slot),
    .close_sent       (close_sent),
    .close_slot       (close_slot),
    .miss_blocked     (miss_blocked),
    .in_valid         (in_valid),
    .in_data          (in_data)
  );

  oitc_residency u_residency (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .alloc_tile       (alloc_tile),
    .touch_valid      (touch_valid),
    .touch_slot       (touch_slot),
    .close_sent       (close_sent),
    .close_slot       (close_slot),
    .miss_blocked     (miss_blocked),
    .free_valid       (free_valid),
    .free_slot        (free_slot),
    .close_all        (close_all),
    .clear_start      (clear_start),
    .slot_tile        (slot_tile),
    .slot_free        (slot_free),
    .slot_open        (slot_open),
    .slot_close_ready (slot_close_ready),
    .slot_replace     (slot_replace),
    .all_free         (all_free),
    .clear_busy       (clear_busy)
  );

  oitc_flush u_flush (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .barrier      (barrier),
    .barrier_op   (barrier_op),
    .barrier_mode (barrier_mode),
    .all_free     (all_free),
    .channel_idle (channel_idle),
    .clear_busy   (clear_busy),
    .marker_done  (marker_done),
    .close_all    (close_all),
    .clear_start  (clear_start),
    .marker_req   (marker_req),
    .marker_clear (marker_clear),
    .mode_send    (mode_send),
    .mode_byte    (mode_byte),
    .consume      (consume)
  );

  // credit receivers, one per slice
  for (genvar s = 0; s < SLICES; s++) begin : g_receiver
    oitc_credit_receiver u_receiver (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .drain_valid  (drain_valid[s]),
      .drain_last   (drain_last[s]),
      .drain_data   (drain_data[s]),
      .drain_credit (drain_credit[s]),
      .head_valid   (source_valid[s]),
      .head_last    (source_last[s]),
      .head_data    (source_data[s]),
      .pop          (source_pop[s]),
      .empty        (source_empty[s])
    );
  end

  // drain channels
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic              fifo_wen;
    logic [6:0]        fifo_waddr;
    logic [NODE_W-1:0] fifo_wdata;
    logic              fifo_ren;
    logic [6:0]        fifo_raddr;
    logic [NODE_W-1:0] fifo_rdata;
    logic [7:0]        write_gray;
    logic [7:0]        read_gray;

    oitc_drain_channel u_write (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .clear        (fifo_clear),
      .hold         (fifo_hold),
      .source_valid (source_valid[2*c+:2]),
      .source_last  (source_last[2*c+:2]),
      .source_data  (source_data[2*c+:2]),
      .source_empty (source_empty[2*c+:2]),
      .source_pop   (source_pop[2*c+:2]),
      .marker_req   (marker_req[c]),
      .marker_clear (marker_clear),
      .marker_done  (marker_done[c]),
      .idle         (channel_idle[c]),
      .writing      (writing[c]),
      .fifo_wen     (fifo_wen),
      .fifo_waddr   (fifo_waddr),
      .fifo_wdata   (fifo_wdata),
      .write_gray   (write_gray),
      .read_gray    (read_gray),
      .read_zero    (read_zero[c])
    );

    oitc_rf128 u_fifo (
      .wclk  (clk),
      .wen   (fifo_wen),
      .waddr (fifo_waddr),
      .wdata (fifo_wdata),
      .rclk  (l2_clk),
      .ren   (fifo_ren),
      .raddr (fifo_raddr),
      .rdata (fifo_rdata)
    );

    oitc_fifo_read u_read (
      .l2_clk     (l2_clk),
      .rst_n      (l2_core_rst_n),
      .port_rst_n (l2_port_rst_n),
      .scan_en    (scan_en),
      .hold       (read_hold),
      .write_gray (write_gray),
      .read_gray  (read_gray),
      .fifo_ren   (fifo_ren),
      .fifo_raddr (fifo_raddr),
      .fifo_rdata (fifo_rdata),
      .l2_valid   (l2_valid[c]),
      .l2_ready   (l2_ready[c]),
      .l2_last    (l2_last[c]),
      .l2_data    (l2_data[c])
    );
  end

  // slices west to east, chained for scan
  oitc_slice u_slice0 (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_link[0]),
    .in_valid     (in_valid[0]),
    .in_data      (in_data[0]),
    .drain_req    (drain_req[0]),
    .drain_valid  (drain_valid[0]),
    .drain_last   (drain_last[0]),
    .drain_data   (drain_data[0]),
    .drain_credit (drain_credit[0]),
    .free_valid   (free_valid[0]),
    .free_slot    (free_slot[0])
  );

  oitc_slice u_slice1 (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_link[0]),
    .scan_out     (scan_link[1]),
    .in_valid     (in_valid[1]),
    .in_data      (in_data[1]),
    .drain_req    (drain_req[1]),
    .drain_valid  (drain_valid[1]),
    .drain_last   (drain_last[1]),
    .drain_data   (drain_data[1]),
    .drain_credit (drain_credit[1]),
    .free_valid   (free_valid[1]),
    .free_slot    (free_slot[1])
  );

  oitc_slice u_slice2 (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_link[1]),
    .scan_out     (scan_link[2]),
    .in_valid     (in_valid[2]),
    .in_data      (in_data[2]),
    .drain_req    (drain_req[2]),
    .drain_valid  (drain_valid[2]),
    .drain_last   (drain_last[2]),
    .drain_data   (drain_data[2]),
    .drain_credit (drain_credit[2]),
    .free_valid   (free_valid[2]),
    .free_slot    (free_slot[2])
  );

  oitc_slice u_slice3 (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_link[2]),
    .scan_out     (scan_link[3]),
    .in_valid     (in_valid[3]),
    .in_data      (in_data[3]),
    .drain_req    (drain_req[3]),
    .drain_valid  (drain_valid[3]),
    .drain_last   (drain_last[3]),
    .drain_data   (drain_data[3]),
    .drain_credit (drain_credit[3]),
    .free_valid   (free_valid[3]),
    .free_slot    (free_slot[3])
  );

  assign scan_out = scan_link[3];

endmodule
