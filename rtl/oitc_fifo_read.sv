module oitc_fifo_read
  import oitc_pkg::*;
(
  input  logic              l2_clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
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

  logic [7:0]             write_sync;
  logic [7:0]             write_binary;
  logic [7:0]             read_pointer;
  logic [7:0]             read_next;
  logic [1:0]             outstanding;
  logic                   issue;
  logic                   fire;
  logic                   read_valid;
  logic [4:0]             remaining;
  logic [4:0]             node_count;
  logic [4:0]             body_words;
  logic                   word_last;
  logic                   at_header;
  logic [1:0]             queue_count;
  logic                   queue_read;
  logic                   queue_write;
  logic                   queue_any;
  logic [1:0][NODE_W:0]   queue_entry;
  logic                   output_load;
  logic                   queue_push;
  logic                   queue_pop;

  // published write pointer from clk
  oitc_sync #(
    .WIDTH (8)
  ) u_write_sync (
    .clk (l2_clk),
    .d   (write_gray),
    .q   (write_sync)
  );

  always_ff @(posedge l2_clk) begin
    for (int b = 0; b < 8; b++) begin
      write_binary[b] <= ^(write_sync >> b);
    end
  end

  // Up to three words are in the macro, the queue or the output register, which covers the two-edge
  // read latency at one word a cycle.
  assign fire = l2_valid & l2_ready;
  assign issue = rst_n & ~hold & (write_binary != read_pointer) & (outstanding != 2'd3);
  assign read_next = read_pointer + 8'(issue);
  assign fifo_ren = issue;
  assign fifo_raddr = read_pointer[6:0];

  always_ff @(posedge l2_clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      outstanding <= '0;
      read_valid <= 1'b0;
    end else begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
      outstanding <= outstanding + 2'(issue) - 2'(fire);
      read_valid <= issue;
    end
  end

  // block length from the header word
  assign at_header = remaining == '0;

  always_comb begin
    node_count = '0;
    for (int l = 0; l < LANES; l++) begin
      node_count = node_count + 5'(fifo_rdata[HDR_COUNT_LSB+COUNT_W*l+:COUNT_W]) + 5'(fifo_rdata[HDR_TAIL_LSB+l]);
    end
    if (fifo_rdata[HDR_MARKER]) begin
      body_words = '0;
    end else if (fifo_rdata[HDR_RAW]) begin
      body_words = node_count;
    end else begin
      body_words = 5'((8'(node_count) * 8'd7 + 8'd7) >> 3);
    end
    word_last = at_header ? (body_words == '0) : (remaining == 5'd1);
  end

  always_ff @(posedge l2_clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (read_valid) begin
      remaining <= at_header ? body_words : remaining - 5'd1;
    end
  end

  // two-entry queue ahead of the output register
  assign queue_any = queue_count != '0;
  assign output_load = ~l2_valid | fire;
  assign queue_pop = output_load & queue_any;
  assign queue_push = read_valid & ~(output_load & ~queue_any);

  always_ff @(posedge l2_clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_read <= 1'b0;
      queue_write <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
      queue_read <= queue_read ^ queue_pop;
      queue_write <= queue_write ^ queue_push;
    end
  end

  always_ff @(posedge l2_clk) begin
    if (queue_push) begin
      queue_entry[queue_write] <= {word_last, fifo_rdata};
    end
  end

  // output registers
  always_ff @(posedge l2_clk) begin
    if (!rst_n || !port_rst_n) begin
      l2_valid <= 1'b0;
    end else if (output_load) begin
      l2_valid <= queue_any | read_valid;
    end
  end

  always_ff @(posedge l2_clk) begin
    if (output_load) begin
      {l2_last, l2_data} <= queue_any ? queue_entry[queue_read] : {word_last, fifo_rdata};
    end
  end

endmodule
