module oitc_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import oitc_pkg::*;

  // clock
  logic clk = 1'b0;

  initial begin
    real period_ns;
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps - period_ps / 2) * 1ps) clk = 1'b1;
      #((period_ps / 2) * 1ps) clk = 1'b0;
    end
  end

  // design
  logic                   rst_n = 1'b0;
  logic                   in_valid = 1'b0;
  logic [IN_W-1:0]        in_data = '0;
  logic                   drain_req;
  logic                   drain_valid;
  logic                   drain_last;
  logic [63:0]            drain_data;
  logic                   drain_credit = 1'b0;
  logic                   free_valid;
  logic [1:0]             free_slot;
  logic [SCAN_CHAINS-1:0] scan_out;

  oitc_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .drain_req    (drain_req),
    .drain_valid  (drain_valid),
    .drain_last   (drain_last),
    .drain_data   (drain_data),
    .drain_credit (drain_credit),
    .free_valid   (free_valid),
    .free_slot    (free_slot)
  );

  // errors
  localparam int MAX_ERRORS = 10;

  string  test_name;
  int     errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors > MAX_ERRORS) return;
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopped at %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // random values, from the high half of a 64-bit LCG
  logic [63:0] seed = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random_word();
    seed = seed * 64'd6364136223846793005 + 64'd1442695040888963407;
    return seed[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // another tile index than the one given
  function automatic int other_tile(int tile);
    return tile ^ (1 + random_below((1 << TILE_W) - 1));
  endfunction

  // slice beats
  function automatic logic [IN_W-1:0] garbage();
    logic [9*32-1:0] bits;
    for (int w = 0; w < 9; w++) bits[32*w +: 32] = random_word();
    return bits[IN_W-1:0];
  endfunction

  function automatic logic [IN_W-1:0] quad_beat(int slot, bit open, int tile, int quad,
                                                logic [LANES-1:0][NODE_W-1:0] nodes);
    logic [IN_W-1:0] beat = '0;
    beat[IN_TYPE_LSB +: 2] = BEAT_QUAD;
    beat[IN_SLOT_LSB +: 2] = 2'(slot);
    beat[IN_FLAG] = open;
    beat[IN_TILE_LSB +: TILE_W] = TILE_W'(tile);
    beat[IN_QUAD_LSB +: 4] = 4'(quad);
    beat[LANES*NODE_W-1:0] = nodes;
    return beat;
  endfunction

  // the quad and node fields of CLOSE and every field of DRAIN are blank, so they carry garbage
  function automatic logic [IN_W-1:0] close_beat(int slot, bit replace, int tile);
    logic [IN_W-1:0] beat = garbage();
    beat[IN_TYPE_LSB +: 2] = BEAT_CLOSE;
    beat[IN_SLOT_LSB +: 2] = 2'(slot);
    beat[IN_FLAG] = replace;
    beat[IN_TILE_LSB +: TILE_W] = TILE_W'(tile);
    return beat;
  endfunction

  function automatic logic [IN_W-1:0] drain_beat();
    logic [IN_W-1:0] beat = garbage();
    beat[IN_TYPE_LSB +: 2] = BEAT_DRAIN;
    return beat;
  endfunction

  function automatic logic [IN_W-1:0] mode_beat(logic [7:0] mode);
    logic [IN_W-1:0] beat = '0;
    beat[IN_TYPE_LSB +: 2] = BEAT_MODE;
    beat[7:0] = mode;
    return beat;
  endfunction

  // model of the slots, updated as beats are queued
  localparam logic [DEPTH_W-1:0] NO_DEPTH = '1;

  bit                direction = 1'b0;
  logic [NODE_W-1:0] list_node [SLOTS][QUADS][LANES][NODE_SLOTS];
  int                list_count [SLOTS][QUADS][LANES];
  logic [DEPTH_W-1:0] slot_base [SLOTS];
  int                slot_tile [SLOTS];
  bit                slot_replace [SLOTS];
  int                closes [SLOTS] = '{default: 0};
  int                frees [SLOTS] = '{default: 0};
  int                blocks [SLOTS];
  int                block_queue [$];
  int                free_queue [$];
  int                closes_total = 0;

  function automatic void open_slot(int slot, int tile);
    for (int quad = 0; quad < QUADS; quad++)
      for (int lane = 0; lane < LANES; lane++) list_count[slot][quad][lane] = 0;
    slot_base[slot] = NO_DEPTH;
    slot_tile[slot] = tile;
    blocks[slot] = 0;
  endfunction

  // equal depths keep their order in both directions
  function automatic void insert_node(int slot, int quad, int lane, logic [NODE_W-1:0] node);
    logic [DEPTH_W-1:0] depth = node[DEPTH_LSB +: DEPTH_W];
    int count = list_count[slot][quad][lane];
    int position = 0;
    for (int k = 0; k < count; k++) begin
      logic [DEPTH_W-1:0] old = list_node[slot][quad][lane][k][DEPTH_LSB +: DEPTH_W];
      if (direction ? old >= depth : old <= depth) position = k + 1;
    end
    for (int k = count; k > position; k--)
      list_node[slot][quad][lane][k] = list_node[slot][quad][lane][k-1];
    list_node[slot][quad][lane][position] = node;
    list_count[slot][quad][lane] = count + 1;
    if (depth < slot_base[slot]) slot_base[slot] = depth;
  endfunction

  // Nodes sit within 0xFFFF of the slot's region, a few far above it for raw blocks, and some repeat
  // the depth of the pixel's first node. A full pixel gets coverage 0, so no list overflows.
  function automatic logic [NODE_W-1:0] make_node(int slot, int quad, int lane);
    logic [NODE_W-1:0] node;
    int count = list_count[slot][quad][lane];
    node[DEPTH_LSB +: DEPTH_W] = DEPTH_W'(24'h100000 + slot * 24'h200000 + random_below(1 << 16));
    if (random_below(12) == 0)
      node[DEPTH_LSB +: DEPTH_W] += 24'h30000;
    if (count > 0 && random_below(8) == 0)
      node[DEPTH_LSB +: DEPTH_W] = list_node[slot][quad][lane][0][DEPTH_LSB +: DEPTH_W];
    node[RGBA_LSB +: 32] = random_word();
    node[7:0] = 8'(1 + random_below(255));
    if (count == NODE_SLOTS || random_below(5) == 0)
      node[7:0] = 8'd0;
    return node;
  endfunction

  // script of beats, each with its valid bit on top
  logic [IN_W:0] script [$];

  task automatic send_quad(int slot, bit open, int tile, int quad);
    logic [LANES-1:0][NODE_W-1:0] nodes;
    if (open) open_slot(slot, tile);
    for (int lane = 0; lane < LANES; lane++) begin
      nodes[lane] = make_node(slot, quad, lane);
      if (nodes[lane][7:0] != 8'd0) insert_node(slot, quad, lane, nodes[lane]);
    end
    script.push_back({1'b1, quad_beat(slot, open, tile, quad, nodes)});
  endtask

  task automatic send_close(int slot, bit replace, int tile);
    slot_replace[slot] = replace;
    script.push_back({1'b1, close_beat(slot, replace, tile)});
  endtask

  task automatic send_mode(logic [7:0] mode);
    direction = mode[0];
    script.push_back({1'b1, mode_beat(mode)});
  endtask

  // in_valid low while in_data shows a beat that must not be taken
  task automatic send_idle(int cycles, logic [IN_W-1:0] data);
    for (int k = 0; k < cycles; k++) script.push_back({1'b0, data});
  endtask

  // expected block
  localparam int MAX_WORDS = 1 + LANES * (NODE_SLOTS + 1);

  function automatic int expected_block(int slot, int quad, output logic [63:0] words [MAX_WORDS]);
    logic [NODE_W-1:0]            body_nodes [$];
    logic [(MAX_WORDS-1)*64-1:0] packed_body = '0;
    logic [63:0]                  header = '0;
    bit                           raw = 1'b0;
    int                           length;

    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < list_count[slot][quad][lane]; k++)
        body_nodes.push_back(list_node[slot][quad][lane][k]);
    foreach (body_nodes[j])
      if (body_nodes[j][DEPTH_LSB +: DEPTH_W] - slot_base[slot] > DEPTH_W'(16'hFFFF)) raw = 1'b1;

    header[HDR_DIRECTION] = direction;
    header[HDR_RAW] = raw;
    header[HDR_REPLACE] = slot_replace[slot];
    for (int lane = 0; lane < LANES; lane++)
      header[HDR_COUNT_LSB + COUNT_W*lane +: COUNT_W] = COUNT_W'(list_count[slot][quad][lane]);
    header[HDR_QUAD_LSB +: 4] = 4'(quad);
    header[HDR_TILE_LSB +: TILE_W] = TILE_W'(slot_tile[slot]);
    header[HDR_BASE_LSB +: DEPTH_W] = slot_base[slot];
    words[0] = header;

    if (raw) begin
      foreach (body_nodes[j]) words[1 + j] = body_nodes[j];
      return 1 + body_nodes.size();
    end
    foreach (body_nodes[j]) begin
      logic [OFFSET_W-1:0] offset = body_nodes[j][DEPTH_LSB +: OFFSET_W] - slot_base[slot][OFFSET_W-1:0];
      packed_body[PACKED_W*j +: PACKED_W] = {offset, body_nodes[j][RGBA_LSB +: 32], body_nodes[j][7:0]};
    end
    length = 1 + (PACKED_W * body_nodes.size() + 63) / 64;
    for (int w = 1; w < length; w++) words[w] = packed_body[64*(w-1) +: 64];
    return length;
  endfunction

  // block length from its own header: 1 + ceil(56 n / 64) packed, 1 + n raw
  function automatic int header_length(logic [63:0] header);
    int nodes = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      nodes += int'(header[HDR_COUNT_LSB + COUNT_W*lane +: COUNT_W]);
      nodes += int'(header[HDR_TAIL_LSB + lane]);
    end
    return header[HDR_RAW] ? 1 + nodes : 1 + (PACKED_W * nodes + 63) / 64;
  endfunction

  function automatic void check_block(logic [63:0] words [MAX_WORDS], int count);
    logic [63:0] expected [MAX_WORDS];
    int slot;
    int quad;
    int length;

    if (block_queue.size() == 0) return;
    slot = block_queue[0];
    quad = blocks[slot];
    length = expected_block(slot, quad, expected);
    if (words[0][HDR_TILE_LSB +: TILE_W] != TILE_W'(slot_tile[slot]))
      fail($sformatf("slot %0d quad %0d: tile %h, opened as %h", slot, quad,
                     words[0][HDR_TILE_LSB +: TILE_W], TILE_W'(slot_tile[slot])));
    if (words[0] != expected[0])
      fail($sformatf("slot %0d quad %0d: header %h, expected %h", slot, quad, words[0], expected[0]));
    else if (count != length)
      fail($sformatf("slot %0d quad %0d: %0d words, expected %0d", slot, quad, count, length));
    else
      for (int w = 1; w < length; w++)
        if (words[w] != expected[w])
          fail($sformatf("slot %0d quad %0d word %0d: %h, expected %h", slot, quad, w, words[w], expected[w]));

    blocks[slot]++;
    if (blocks[slot] == QUADS) void'(block_queue.pop_front());
  endfunction

  // ports, sampled and driven at the falling edge
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int RESET_SETTLE = 2;

  bit     credit_slow = 1'b0;
  int     drain_delay_max = 0;
  bit     drain_owed = 1'b0;
  longint drain_answered = -1;
  int     drain_delay = 0;
  int     requests = 0;
  int     words = 0;
  int     credits_returned = 0;
  int     credits_owed = 0;
  logic [63:0] rx_words [MAX_WORDS];
  int     rx_count = 0;
  int     rx_length = 0;

  always @(negedge clk) begin
    logic [IN_W:0] entry;
    int slot;
    cycle++;

    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog at %0d cycles: %0d beats queued, %0d slots to drain, %0d to free", cycle,
                     script.size(), block_queue.size(), free_queue.size()));
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish;
    end

    // quiet while the reset is held
    if (!rst_n && cycle > RESET_SETTLE && (drain_req || drain_valid || free_valid))
      fail($sformatf("drain_req %b, drain_valid %b, free_valid %b in reset", drain_req, drain_valid, free_valid));

    // drain requests
    if (rst_n && drain_req) begin
      // a pulse from the edge that takes the DRAIN beat is early as well
      if (drain_owed || cycle == drain_answered + 1)
        fail("drain_req before the DRAIN beat of the previous one was taken");
      else if (requests >= QUADS * closes_total)
        fail($sformatf("drain_req %0d for %0d closed slots", requests + 1, closes_total));
      requests++;
      drain_owed = 1'b1;
      drain_delay = random_below(drain_delay_max + 1);
    end

    // block words
    if (rst_n && drain_valid) begin
      if (words - credits_returned >= CREDITS)
        fail($sformatf("drain_valid with no credit left, word %0d", words + 1));
      words++;
      credits_owed++;
      if (rx_count == 0) begin
        rx_length = header_length(drain_data);
        if (block_queue.size() == 0)
          fail($sformatf("block with no closed slot left to drain, header %h", drain_data));
      end
      if (rx_count < MAX_WORDS) rx_words[rx_count] = drain_data;
      rx_count++;
      if (drain_last != (rx_count == rx_length))
        fail($sformatf("drain_last %b on word %0d of a block of %0d words", drain_last, rx_count, rx_length));
      if (drain_last || rx_count >= rx_length) begin
        check_block(rx_words, rx_count);
        rx_count = 0;
      end
    end

    // a slot is freed once, in close order, no earlier than the last word of its 16th block
    if (rst_n && free_valid) begin
      if (free_queue.size() == 0) begin
        fail($sformatf("free_valid for slot %0d with no slot closed", free_slot));
      end else begin
        if (free_slot != 2'(free_queue[0]))
          fail($sformatf("free_valid for slot %0d, expected slot %0d", free_slot, free_queue[0]));
        else if (blocks[free_queue[0]] != QUADS)
          fail($sformatf("slot %0d freed after %0d blocks", free_slot, blocks[free_queue[0]]));
        frees[free_queue.pop_front()]++;
      end
    end

    // credits
    drain_credit = 1'b0;
    if (credits_owed > 0 && (!credit_slow || random_below(4) == 0)) begin
      drain_credit = 1'b1;
      credits_owed--;
      credits_returned++;
    end

    // next beat: DRAIN first, then the script
    if (drain_owed && drain_delay == 0) begin
      in_valid = 1'b1;
      in_data = drain_beat();
      drain_owed = 1'b0;
      drain_answered = cycle;
    end else begin
      if (drain_owed) drain_delay--;
      if (script.size() > 0) begin
        entry = script.pop_front();
        in_valid = entry[IN_W];
        in_data = entry[IN_W-1:0];
        if (in_valid && in_data[IN_TYPE_LSB +: 2] == BEAT_CLOSE) begin
          slot = int'(in_data[IN_SLOT_LSB +: 2]);
          closes[slot]++;
          closes_total++;
          block_queue.push_back(slot);
          free_queue.push_back(slot);
        end
      end else begin
        in_valid = 1'b0;
      end
    end
  end

  task automatic wait_freed(int slot);
    while (script.size() > 0 || frees[slot] < closes[slot]) @(negedge clk);
  endtask

  localparam int HITS = 40;

  // One pass over a slot: an open quad with the slot's tile, hits that carry a second tile, a CLOSE
  // with a third, and idle cycles in which in_data shows beats of the slot with still other tiles.
  task automatic pass_over(int slot, int tile, bit replace);
    int tile_b = other_tile(tile);
    send_quad(slot, 1'b1, tile, random_below(QUADS));
    send_idle(3, quad_beat(slot, 1'b1, other_tile(tile), random_below(QUADS), '0));
    for (int hit = 0; hit < HITS; hit++) begin
      send_quad(slot, 1'b0, tile_b, random_below(QUADS));
      if (random_below(6) == 0) send_idle(1 + random_below(3), quad_beat(slot, 1'b1, other_tile(tile), 0, '0));
    end
    send_close(slot, replace, other_tile(tile));
    send_idle(2, close_beat(slot, !replace, other_tile(tile)));
    send_idle(2, quad_beat(slot, 1'b0, other_tile(tile), random_below(QUADS), '0));
  endtask

  // each slot in turn, opened, closed and drained before the next, twice over
  task automatic run_serial();
    for (int round = 0; round < 2; round++)
      for (int slot = 0; slot < SLOTS; slot++) begin
        pass_over(slot, random_below(1 << TILE_W), round == 0);
        wait_freed(slot);
      end
  endtask

  // Direction 1, all four slots open at once with hits interleaved, closed in the order 2, 0, 3, 1
  // while the others still take quads. DRAIN answers wait up to 3 cycles, and a credit comes back
  // in one cycle of four, so the slice runs out of credits.
  task automatic run_overlap();
    int order [SLOTS] = '{2, 0, 3, 1};
    int tile [SLOTS];
    int tile_b [SLOTS];
    bit open [SLOTS];
    int slot;

    credit_slow = 1'b1;
    drain_delay_max = 3;
    send_mode(8'h01);
    for (int s = 0; s < SLOTS; s++) begin
      tile[s] = random_below(1 << TILE_W);
      tile_b[s] = other_tile(tile[s]);
      open[s] = 1'b1;
      send_quad(s, 1'b1, tile[s], random_below(QUADS));
    end
    send_idle(2, quad_beat(3, 1'b1, other_tile(tile[3]), 0, '0));

    for (int closed = 0; closed < SLOTS; closed++) begin
      for (int hit = 0; hit < HITS; hit++) begin
        do slot = random_below(SLOTS); while (!open[slot]);
        send_quad(slot, 1'b0, tile_b[slot], random_below(QUADS));
        if (random_below(8) == 0) send_idle(1, quad_beat(slot, 1'b0, other_tile(tile[slot]), 0, '0));
      end
      slot = order[closed];
      open[slot] = 1'b0;
      send_close(slot, closed % 2 == 0, other_tile(tile[slot]));
      send_idle(2, close_beat(slot, closed % 2 != 0, other_tile(tile[slot])));
    end
  endtask

  localparam int RESET_CYCLES = 32;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    case (test_name)
      "serial": run_serial();
      "overlap": run_overlap();
      default: fail($sformatf("unknown test '%s', expected serial or overlap", test_name));
    endcase

    while (script.size() > 0 || free_queue.size() > 0 || drain_owed) @(negedge clk);
    repeat (64) @(negedge clk);

    $display("slice %s: %0d closes, %0d drain requests, %0d words in %0d cycles", test_name, closes_total,
             requests, words, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
