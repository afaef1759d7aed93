module oitc_fifo_read
  import oitc_pkg::*;
(
  input  logic              l2_clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              scan_en,
  input  logic              hold,
  input  logic [7:0]        write_gray,
  output logic [7:0]        read_gray,
  output logic              fifo_ren,
  output logic [6:0]        fifo_raddr,
  input  logic [NODE_W-1:0] fifo_rdata,
  output logic              l2_valid,
  input  logic              l2_ready,
  output logic              l2_last,
  output logic [NODE_W-1:0] l2_data
);

  logic [7:0]             write_binary;
  logic [7:0]             read_pointer;
  logic [7:0]             read_next;
  logic [1:0]             outstanding;
  logic [1:0]             outstanding_up;
  logic [1:0]             outstanding_down;
  logic                   issue;
  logic                   fire;
  logic                   read_valid;
  logic                   in_body;
  logic [4:0]             body_index;
  logic [4:0]             body_length;
  logic                   header_raw;
  logic [1:0][4:0]        partial;
  logic [1:0][4:0]        partial_next;
  logic                   single_node;
  logic                   two_nodes;
  logic                   header_empty;
  logic [4:0]             node_count;
  logic [4:0]             body_words;
  logic                   word_last;
  logic [1:0]             queue_count;
  logic                   queue_read;
  logic                   queue_write;
  logic                   queue_any;
  logic [1:0][NODE_W:0]   queue_entry;
  logic                   output_load;
  logic                   queue_push;
  logic                   queue_pop;
  logic [1:0]             pop_if;
  logic [1:0]             push_if;
  logic [1:0][1:0]        count_if;

  // published write pointer from clk
  oitc_pointer_sync u_write_sync (
    .clk    (l2_clk),
    .gray   (write_gray),
    .binary (write_binary)
  );

  // Up to three words are in the macro, the queue or the output register, which covers the two-edge
  // read latency at one word a cycle.
  assign fire = l2_valid & l2_ready;
  assign issue = rst_n & ~hold & (write_binary != read_pointer) & (outstanding != 2'd3);
  assign read_next = read_pointer + 8'd1;
  assign outstanding_up = outstanding + 2'd1 - 2'(fire);
  assign outstanding_down = outstanding - 2'(fire);
  assign fifo_ren = issue;
  assign fifo_raddr = read_pointer[6:0];

  always_ff @(posedge l2_clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      outstanding <= '0;
      read_valid <= 1'b0;
    end else begin
      if (issue) begin
        read_pointer <= read_next;
      end
      read_gray <= read_pointer ^ (read_pointer >> 1);
      outstanding <= issue ? outstanding_up : outstanding_down;
      read_valid <= issue;
    end
  end

  // Block length from the header. Two partial node counts are registered with the header, their sum
  // a cycle later and the length another cycle later, so that no long sum sits in one cycle. The
  // first and second body words are tested against node counts of one and two, which give one and two
  // words in both packings.
  assign header_empty = fifo_rdata[HDR_MARKER] | (fifo_rdata[HDR_COUNT_LSB+:LANES*COUNT_W] == '0 && fifo_rdata[HDR_TAIL_LSB+:LANES] == '0);

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      partial_next[h] = '0;
      for (int l = 2 * h; l < 2 * h + 2; l++) begin
        partial_next[h] = partial_next[h] + 5'(fifo_rdata[HDR_COUNT_LSB+COUNT_W*l+:COUNT_W]) + 5'(fifo_rdata[HDR_TAIL_LSB+l]);
      end
    end
    single_node = (partial[0] == 5'd1 && partial[1] == '0) || (partial[0] == '0 && partial[1] == 5'd1);
    two_nodes = (partial[0] == 5'd2 && partial[1] == '0) || (partial[0] == 5'd1 && partial[1] == 5'd1) || (partial[0] == '0 && partial[1] == 5'd2);
    // packed nodes take ceil(7n/8) words, which is n - floor(n/8)
    if (header_raw) begin
      body_words = node_count;
    end else begin
      body_words = node_count - 5'(node_count[4:3]);
    end
    if (!in_body) begin
      word_last = header_empty;
    end else if (body_index == 5'd1) begin
      word_last = single_node;
    end else if (body_index == 5'd2) begin
      word_last = two_nodes;
    end else begin
      word_last = body_index == body_length;
    end
  end

  always_ff @(posedge l2_clk) begin
    if (!rst_n) begin
      in_body <= 1'b0;
    end else if (read_valid) begin
      in_body <= ~word_last;
    end
  end

  always_ff @(posedge l2_clk) begin
    if (read_valid) begin
      if (in_body) begin
        body_index <= body_index + 5'd1;
      end else begin
        body_index <= 5'd1;
        header_raw <= fifo_rdata[HDR_RAW];
        partial <= partial_next;
      end
    end
    node_count <= partial[0] + partial[1];
    body_length <= body_words;
  end

  // Two-entry queue ahead of the output register. Every word read is written into the queue, and the
  // queue pointers and the output register alone depend on l2_ready, which arrives late in the cycle.
  // The next pointers are built for both values of fire and selected last.
  assign queue_any = queue_count != '0;
  assign output_load = ~l2_valid | fire;

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      pop_if[f] = (~l2_valid | 1'(f)) & queue_any;
      push_if[f] = read_valid & ~((~l2_valid | 1'(f)) & ~queue_any);
      count_if[f] = queue_count + 2'(push_if[f]) - 2'(pop_if[f]);
    end
  end

  assign queue_pop = pop_if[fire];
  assign queue_push = push_if[fire];

  always_ff @(posedge l2_clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_read <= 1'b0;
      queue_write <= 1'b0;
    end else begin
      queue_count <= count_if[fire];
      queue_read <= queue_read ^ queue_pop;
      queue_write <= queue_write ^ queue_push;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_queue
    oitc_gated_register #(
      .WIDTH (NODE_W + 1)
    ) u_entry (
      .clk     (l2_clk),
      .enable  (read_valid & (queue_write == 1'(e))),
      .scan_en (scan_en),
      .d       ({word_last, fifo_rdata}),
      .q       (queue_entry[e])
    );
  end

  // Output registers. The last flag has a reset of its own, and is 0 whenever no word is loaded, so
  // that it never takes the undecoded read data of an idle FIFO.
  always_ff @(posedge l2_clk) begin
    if (!rst_n || !port_rst_n) begin
      l2_valid <= 1'b0;
      l2_last <= 1'b0;
    end else if (output_load) begin
      l2_valid <= queue_any | read_valid;
      l2_last <= queue_any ? queue_entry[queue_read][NODE_W] : read_valid & word_last;
    end
  end

  oitc_gated_register #(
    .WIDTH (NODE_W)
  ) u_output (
    .clk     (l2_clk),
    .enable  (output_load),
    .scan_en (scan_en),
    .d       (queue_any ? queue_entry[queue_read][NODE_W-1:0] : fifo_rdata),
    .q       (l2_data)
  );

endmodule
