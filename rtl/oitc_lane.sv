module oitc_lane
  import oitc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                beat_valid,
  input  logic [1:0]                          beat_type,
  input  logic                                beat_open,
  input  logic [1:0]                          beat_slot,
  input  logic [3:0]                          beat_quad,
  input  logic [NODE_W-1:0]                   beat_node,
  input  logic                                direction,
  output logic [DEPTH_W-1:0]                  insert_depth,
  output logic [7:0]                          insert_coverage,
  output logic [NODE_SLOTS-1:0][NODE_W-1:0]   copy_list,
  output logic [COUNT_W-1:0]                  copy_count,
  output logic [NODE_W-1:0]                   tail_node,
  output logic                                tail_valid
);

  localparam int ADDR_W = 6;
  localparam int ENTRIES = SLOTS * QUADS;
  localparam logic [COUNT_W-1:0] FULL = COUNT_W'(NODE_SLOTS);

  logic [ADDR_W-1:0] beat_addr;
  logic              beat_reads;
  logic              beat_carries_node;
  logic              open_clear;

  logic [6:3][3:0]        stage_kind;
  logic [6:3][ADDR_W-1:0] stage_addr;
  logic [6:3]             writes;
  logic [5:3]             reads;

  logic [NODE_W-1:0] node3;
  logic              near1_3;
  logic              near2_3;
  logic              near3_3;
  logic [NODE_W-1:0] node4;
  logic              active4;
  logic              bypass4;
  logic              bypass_order4;
  logic              tail_near2_4;
  logic              tail_near3_4;
  logic              tail_bypass5;

  logic [ENTRIES-1:0][COUNT_W-1:0] counts;
  logic [ENTRIES-1:0]              tail_flags;

  logic [NODE_SLOTS-1:0][NODE_W-1:0] list_data;
  logic [NODE_W-1:0]                 tail_data;

  logic [NODE_SLOTS-1:0][NODE_W-1:0] read_list;
  logic [COUNT_W-1:0]                read_count;
  logic [NODE_SLOTS-1:0][NODE_W-1:0] read_list_q;
  logic [COUNT_W-1:0]                read_count_q;
  logic [NODE_SLOTS-1:0]             read_less_q;
  logic [NODE_SLOTS-1:0]             read_greater_q;

  logic [NODE_SLOTS-1:0][NODE_W-1:0] result_list;
  logic [COUNT_W-1:0]                result_count;
  logic [NODE_SLOTS-1:0][NODE_W-1:0] copy_list_q;
  logic [COUNT_W-1:0]                copy_count_q;

  logic [NODE_SLOTS-1:0][NODE_W-1:0] insert_in;
  logic [COUNT_W-1:0]                insert_count;
  logic [NODE_SLOTS-1:0]             keep;
  logic [NODE_SLOTS-1:0][NODE_W-1:0] insert_out;
  logic [NODE_W-1:0]                 evicted_next;
  logic                              list_full;
  logic [NODE_W-1:0]                 evicted;
  logic                              evicted_valid;

  logic [NODE_W-1:0] tail_read_node;
  logic              tail_read_valid;
  logic [NODE_W-1:0] tail_read_node_q;
  logic              tail_read_valid_q;
  logic [NODE_W-1:0] merge_tail;
  logic              merge_tail_valid;
  logic [NODE_W-1:0] merged;
  logic              merged_valid;
  logic [NODE_W-1:0] tail_result;
  logic              tail_result_valid;
  logic [NODE_W-1:0] tail_copy;
  logic              tail_copy_valid;

  logic gated_clk3;
  logic gated_clk4;
  logic gated_clk5;
  logic gated_clk6;
  logic gated_clk7;

  // beat decode
  assign beat_addr = {beat_slot, beat_quad};
  assign beat_reads = beat_valid && (beat_type == BEAT_QUAD || beat_type == BEAT_DRAIN);
  assign beat_carries_node = beat_valid && beat_type != BEAT_CLOSE;
  assign open_clear = beat_valid && beat_type == BEAT_QUAD && beat_open;

  for (genvar n = 3; n <= 6; n++) begin : g_stage
    assign writes[n] = stage_kind[n][BEAT_QUAD];
  end

  for (genvar n = 3; n <= 5; n++) begin : g_read
    assign reads[n] = stage_kind[n][BEAT_QUAD] || stage_kind[n][BEAT_DRAIN];
  end

  // beat kind down to E6, one-hot by type
  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_kind <= '0;
    else
      stage_kind <= {stage_kind[5:3], beat_valid ? 4'(1 << beat_type) : 4'd0};
  end

  // same-address matches are taken one cycle before they steer a mux. The bypass select is
  // held twice so that the compare select does not wait behind the fan-out of the list mux.
  always_ff @(posedge clk) begin
    stage_addr <= {stage_addr[5:3], beat_addr};
    near1_3 <= writes[3] && stage_addr[3] == beat_addr;
    near2_3 <= writes[4] && stage_addr[4] == beat_addr;
    near3_3 <= writes[5] && stage_addr[5] == beat_addr;
    active4 <= writes[3] && node3[7:0] != 8'd0;
    bypass4 <= near1_3;
    bypass_order4 <= near1_3;
    tail_near2_4 <= near2_3;
    tail_near3_4 <= near3_3;
    tail_bypass5 <= bypass4;
  end

  // node pipeline
  oitc_clock_gate u_gate3 (
    .clk         (clk),
    .enable      (beat_carries_node),
    .test_enable (scan_en),
    .gated_clk   (gated_clk3)
  );

  always_ff @(posedge gated_clk3) begin
    node3 <= beat_node;
  end

  // list and tail memories
  for (genvar k = 0; k < NODE_SLOTS; k++) begin : g_slot
    oitc_rf64 u_list (
      .clk   (clk),
      .ren   (beat_reads),
      .raddr (beat_addr),
      .rdata (list_data[k]),
      .wen   (writes[5]),
      .waddr (stage_addr[5]),
      .wdata (result_list[k])
    );
  end

  oitc_rf64 u_tail (
    .clk   (clk),
    .ren   (reads[3]),
    .raddr (stage_addr[3]),
    .rdata (tail_data),
    .wen   (writes[6]),
    .waddr (stage_addr[6]),
    .wdata (tail_result)
  );

  // counts and tail flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counts <= '0;
      tail_flags <= '0;
    end else begin
      if (writes[5])
        counts[stage_addr[5]] <= result_count;
      if (writes[6])
        tail_flags[stage_addr[6]] <= tail_result_valid;
      if (open_clear) begin
        for (int q = 0; q < QUADS; q++) begin
          counts[{beat_slot, 4'(q)}] <= '0;
          tail_flags[{beat_slot, 4'(q)}] <= 1'b0;
        end
      end
    end
  end

  // read data with forwarding of the results 2 and 3 ahead
  always_comb begin
    if (near2_3) begin
      read_list = result_list;
      read_count = result_count;
    end else if (near3_3) begin
      read_list = copy_list_q;
      read_count = copy_count_q;
    end else begin
      read_list = list_data;
      read_count = counts[stage_addr[3]];
    end
  end

  oitc_clock_gate u_gate4 (
    .clk         (clk),
    .enable      (stage_kind[3] != 4'd0 && !stage_kind[3][BEAT_CLOSE]),
    .test_enable (scan_en),
    .gated_clk   (gated_clk4)
  );

  // compares against the read data are taken here, out of the loop
  always_ff @(posedge gated_clk4) begin
    node4 <= node3;
    read_list_q <= read_list;
    read_count_q <= read_count;
    for (int k = 0; k < NODE_SLOTS; k++) begin
      read_less_q[k] <= read_list[k][DEPTH_LSB +: DEPTH_W] < node3[DEPTH_LSB +: DEPTH_W];
      read_greater_q[k] <= read_list[k][DEPTH_LSB +: DEPTH_W] > node3[DEPTH_LSB +: DEPTH_W];
    end
  end

  assign insert_depth = node4[DEPTH_LSB +: DEPTH_W];
  assign insert_coverage = node4[7:0];

  // insertion loop
  always_comb begin
    logic less;
    logic greater;
    logic old_first;

    if (bypass4) begin
      insert_in = result_list;
      insert_count = result_count;
    end else begin
      insert_in = read_list_q;
      insert_count = read_count_q;
    end

    for (int k = 0; k < NODE_SLOTS; k++) begin
      if (bypass_order4) begin
        less = result_list[k][DEPTH_LSB +: DEPTH_W] < node4[DEPTH_LSB +: DEPTH_W];
        greater = result_list[k][DEPTH_LSB +: DEPTH_W] > node4[DEPTH_LSB +: DEPTH_W];
      end else begin
        less = read_less_q[k];
        greater = read_greater_q[k];
      end
      old_first = direction ? !less : !greater;
      keep[k] = !active4 || (old_first && insert_count > COUNT_W'(k));
    end

    for (int j = 0; j < NODE_SLOTS; j++) begin
      if (keep[j])
        insert_out[j] = insert_in[j];
      else if (j == 0)
        insert_out[j] = node4;
      else if (keep[j-1])
        insert_out[j] = node4;
      else
        insert_out[j] = insert_in[j-1];
    end

    list_full = insert_count == FULL;
    evicted_next = keep[NODE_SLOTS-1] ? node4 : insert_in[NODE_SLOTS-1];
  end

  oitc_clock_gate u_gate5 (
    .clk         (clk),
    .enable      (reads[4]),
    .test_enable (scan_en),
    .gated_clk   (gated_clk5)
  );

  always_ff @(posedge gated_clk5) begin
    result_list <= insert_out;
    evicted <= evicted_next;
    tail_read_node_q <= tail_read_node;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_count <= '0;
      evicted_valid <= 1'b0;
      tail_read_valid_q <= 1'b0;
    end else if (reads[4]) begin
      result_count <= (active4 && !list_full) ? insert_count + 1'b1 : insert_count;
      evicted_valid <= active4 && list_full;
      tail_read_valid_q <= tail_read_valid;
    end
  end

  // tail read data with forwarding, one edge after the list
  always_comb begin
    if (tail_near2_4) begin
      tail_read_node = tail_result;
      tail_read_valid = tail_result_valid;
    end else if (tail_near3_4) begin
      tail_read_node = tail_copy;
      tail_read_valid = tail_copy_valid;
    end else begin
      tail_read_node = tail_data;
      tail_read_valid = tail_flags[stage_addr[4]];
    end
  end

  // overflow merge
  assign merge_tail = tail_bypass5 ? tail_result : tail_read_node_q;
  assign merge_tail_valid = tail_bypass5 ? tail_result_valid : tail_read_valid_q;

  oitc_lane_merge u_merge (
    .direction     (direction),
    .tail          (merge_tail),
    .tail_valid    (merge_tail_valid),
    .evicted       (evicted),
    .evicted_valid (evicted_valid),
    .merged        (merged),
    .merged_valid  (merged_valid)
  );

  oitc_clock_gate u_gate6 (
    .clk         (clk),
    .enable      (reads[5]),
    .test_enable (scan_en),
    .gated_clk   (gated_clk6)
  );

  always_ff @(posedge gated_clk6) begin
    copy_list_q <= result_list;
    copy_count_q <= result_count;
    tail_result <= merged;
    tail_result_valid <= merged_valid;
  end

  oitc_clock_gate u_gate7 (
    .clk         (clk),
    .enable      (writes[6]),
    .test_enable (scan_en),
    .gated_clk   (gated_clk7)
  );

  always_ff @(posedge gated_clk7) begin
    tail_copy <= tail_result;
    tail_copy_valid <= tail_result_valid;
  end

  assign copy_list = copy_list_q;
  assign copy_count = copy_count_q;
  assign tail_node = tail_result;
  assign tail_valid = tail_result_valid;

endmodule
