module oitc_drain_channel
  import oitc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic                   hold,
  input  logic [1:0]             source_valid,
  input  logic [1:0]             source_last,
  input  logic [1:0][NODE_W-1:0] source_data,
  input  logic [1:0]             source_empty,
  output logic [1:0]             source_pop,
  input  logic                   marker_req,
  input  logic                   marker_clear,
  output logic                   marker_done,
  output logic                   idle,
  output logic                   writing,
  output logic                   fifo_wen,
  output logic [6:0]             fifo_waddr,
  output logic [NODE_W-1:0]      fifo_wdata,
  output logic [7:0]             write_gray,
  input  logic [7:0]             read_gray,
  output logic                   read_zero
);

  logic              locked;
  logic              current;
  logic              preferred;
  logic              drop;
  logic              next_source;
  logic              source;
  logic              start;
  logic              word_pop;
  logic              word_last;
  logic              write;
  logic              commit;
  logic              full;
  logic [7:0]        write_pointer;
  logic [7:0]        write_next;
  logic [7:0]        committed;
  logic [7:0]        published;
  logic [7:0]        published_next;
  logic [7:0]        read_binary;
  logic [NODE_W-1:0] marker_word;

  // read pointer from l2_clk
  oitc_pointer_sync u_read_sync (
    .clk    (clk),
    .gray   (read_gray),
    .binary (read_binary)
  );

  assign full = (write_pointer ^ read_binary) == 8'(FIFO_DEPTH);
  assign read_zero = read_binary == '0;

  // block-granular arbiter
  assign next_source = source_valid[preferred] ? preferred : ~preferred;
  assign source = locked ? current : next_source;

  assign marker_done = ~locked & marker_req & ~hold & ~full;
  assign start = ~locked & ~marker_req & ~hold & ~full & (|source_valid);
  assign word_pop = locked ? (source_valid[current] & (drop | (~hold & ~full))) : start;
  assign word_last = source_last[source];
  assign source_pop[0] = word_pop & ~source;
  assign source_pop[1] = word_pop & source;
  assign write = (word_pop & ~drop) | marker_done;
  assign commit = (word_pop & ~drop & word_last) | marker_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      current <= 1'b0;
      preferred <= 1'b0;
      drop <= 1'b0;
    end else begin
      if (start) begin
        current <= next_source;
        preferred <= ~next_source;
        locked <= ~word_last;
      end else if (word_pop && word_last) begin
        locked <= 1'b0;
        drop <= 1'b0;
      end
      if (clear && locked && !(word_pop && word_last)) begin
        drop <= 1'b1;
      end
    end
  end

  // FIFO write port
  always_comb begin
    marker_word = '0;
    marker_word[HDR_MARKER] = 1'b1;
    marker_word[MARKER_CLEAR] = marker_clear;
  end
  assign fifo_wen = write;
  assign fifo_waddr = write_pointer[6:0];
  assign fifo_wdata = marker_done ? marker_word : source_data[source];

  // A core reset alone rolls the write pointer back to the last committed block and keeps the
  // committed and published pointers, so that committed blocks still drain.
  assign write_next = write_pointer + 8'd1;
  assign published_next = clear ? '0 : published + 8'(published != committed);

  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
      committed <= '0;
    end else if (!rst_n) begin
      write_pointer <= committed;
    end else begin
      if (write) begin
        write_pointer <= write_next;
      end
      if (commit) begin
        committed <= write_next;
      end
    end
    published <= published_next;
    write_gray <= published ^ (published >> 1);
  end

  assign idle = ~locked & (&source_empty);
  assign writing = locked;

endmodule
