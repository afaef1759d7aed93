module oitc_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import oitc_pkg::*;

  localparam int STIM_SIZE = 16384;
  localparam int EXPECT_SIZE = 65536;
  localparam int MAX_WORDS = 1 + LANES * (NODE_SLOTS + 1);
  localparam int TILES = 1 << TILE_W;
  localparam int NO_DEPTH = 24'hFFFFFF;

  // ready and valid fall from the second edge that samples the reset low; after a core reset
  // frag_ready stays low through the header clear and rises within 264 cycles of the first edge
  // that samples rst_n high, which is one edge after the bench raises it
  localparam int RESET_SETTLE = 2;
  localparam int HEADER_CLEAR = 256;
  localparam int READY_BOUND = 266;
  localparam int MAX_ERRORS = 10;

  // script opcodes and modes, as written by model/make_cases.py
  localparam int CMD_END = 0;
  localparam int CMD_RUN = 1;
  localparam int CMD_WAIT_LINKS = 2;
  localparam int CMD_WAIT_DONE = 3;
  localparam int CMD_CLOSE = 4;
  localparam int CMD_WAIT_CLK = 5;
  localparam int CMD_READY = 6;
  localparam int CMD_RESET = 7;
  localparam int CMD_WAIT_HEADER = 8;
  localparam int CMD_WAIT_L2CLK = 9;
  localparam int CMD_FIGURE = 10;
  localparam int CMD_WATCHDOG = 11;
  localparam int CMD_SPREAD = 12;

  localparam int MODE_EXACT = 0;
  localparam int MODE_LOOSE = 1;
  localparam int MODE_PROPERTY = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  localparam int KIND_BLOCK = 1;
  localparam int KIND_MARKER = 2;
  localparam int KIND_NODE = 3;
  localparam int KIND_END = 15;

  localparam int LINK_WAIT = 0;
  localparam int LINK_GAP = 1;
  localparam int LINK_SHOW = 2;

  // clocks
  logic clk = 1'b0;
  logic l2_clk = 1'b0;
  logic rst_n = 1'b0;
  logic l2_rst_n = 1'b0;
  int clk_high_ps;
  int clk_low_ps;
  int l2_high_ps;
  int l2_low_ps;

  initial begin
    real period_ns;
    int period_ps;
    int l2_period_ps;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    l2_period_ps = (period_ps * 909 + 555) / 1111;
    clk_high_ps = period_ps / 2;
    clk_low_ps = period_ps - clk_high_ps;
    l2_high_ps = l2_period_ps / 2;
    l2_low_ps = l2_period_ps - l2_high_ps;
  end

  initial begin
    #1ps;
    forever begin
      #(clk_low_ps * 1ps) clk = 1'b1;
      #(clk_high_ps * 1ps) clk = 1'b0;
    end
  end

  // l2_clk starts at an odd offset; its period is not a multiple of clk's, so the phase drifts
  initial begin
    #137ps;
    forever begin
      #(l2_low_ps * 1ps) l2_clk = 1'b1;
      #(l2_high_ps * 1ps) l2_clk = 1'b0;
    end
  end

  // design
  logic [LINKS-1:0] frag_valid;
  logic [LINKS-1:0] frag_ready;
  logic [FRAG_W-1:0] frag_data [LINKS];
  logic [CHANNELS-1:0] l2_valid;
  logic [CHANNELS-1:0] l2_ready;
  logic [CHANNELS-1:0] l2_last;
  logic [63:0] l2_data [CHANNELS];
  logic [SCAN_CHAINS-1:0] scan_out;

  oitc_top dut (
    .clk         (clk),
    .l2_clk      (l2_clk),
    .rst_n       (rst_n),
    .l2_rst_n    (l2_rst_n),
    .scan_en     (1'b0),
    .scan_in     ({SCAN_CHAINS{1'b0}}),
    .scan_out    (scan_out),
    .frag0_valid (frag_valid[0]),
    .frag0_ready (frag_ready[0]),
    .frag0_data  (frag_data[0]),
    .frag1_valid (frag_valid[1]),
    .frag1_ready (frag_ready[1]),
    .frag1_data  (frag_data[1]),
    .frag2_valid (frag_valid[2]),
    .frag2_ready (frag_ready[2]),
    .frag2_data  (frag_data[2]),
    .frag3_valid (frag_valid[3]),
    .frag3_ready (frag_ready[3]),
    .frag3_data  (frag_data[3]),
    .l2_0_valid  (l2_valid[0]),
    .l2_0_ready  (l2_ready[0]),
    .l2_0_data   (l2_data[0]),
    .l2_0_last   (l2_last[0]),
    .l2_1_valid  (l2_valid[1]),
    .l2_1_ready  (l2_ready[1]),
    .l2_1_data   (l2_data[1]),
    .l2_1_last   (l2_last[1])
  );

  // case files
  string test_name;
  string case_dir;
  logic [319:0] stim [0:STIM_SIZE-1];
  logic [63:0] expect_mem [0:EXPECT_SIZE-1];
  int link_start [LINKS];
  int link_count [LINKS];
  int script_start;
  int script_count;

  // errors
  int errors = 0;
  bit verbose = 1'b0;

  // $finish ends the run only after the current time step, so later errors in that step are dropped
  function automatic void fail(string message);
    if (errors >= MAX_ERRORS) return;
    $display("BENCH FAIL %s at %0t: %s", test_name, $time, message);
    errors++;
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // cycle counters
  longint cycle = 0;
  longint l2_cycle = 0;
  longint watchdog_cycles = 100000;

  // links
  int link_state [LINKS];
  int link_ptr [LINKS];
  int link_gap [LINKS];
  bit link_release [LINKS];
  longint window_start [LINKS];
  longint window_end [LINKS];
  longint last_quad [LINKS];
  int frags_at [longint];

  // core reset
  int core_reset_request = 0;
  int core_reset_left = 0;
  longint core_assert_cycle = -1;
  longint core_release_cycle = -1;
  bit ready_seen_after_reset = 1'b1;

  function automatic bit is_barrier(int index, int link);
    return index >= link_start[link] + link_count[link] || stim[index][319:316] == 4'd1;
  endfunction

  function automatic int beat_frags(logic [FRAG_W-1:0] beat);
    int count = 0;
    if (beat[FRAG_KIND]) return 0;
    for (int lane = 0; lane < LANES; lane++)
      if (beat[64*lane +: 8] != 8'd0) count++;
    return count;
  endfunction

  task automatic enter_entry(int link);
    if (is_barrier(link_ptr[link], link)) begin
      link_state[link] = LINK_WAIT;
      frag_valid[link] <= 1'b0;
    end else begin
      link_gap[link] = int'(stim[link_ptr[link]][292:277]);
      frag_data[link] <= stim[link_ptr[link]][FRAG_W-1:0];
      if (link_gap[link] == 0) begin
        link_state[link] = LINK_SHOW;
        frag_valid[link] <= 1'b1;
      end else begin
        link_state[link] = LINK_GAP;
        frag_valid[link] <= 1'b0;
      end
    end
  endtask

  initial begin
    frag_valid = '0;
    for (int link = 0; link < LINKS; link++) begin
      frag_data[link] = '0;
      link_state[link] = LINK_WAIT;
      link_release[link] = 1'b0;
      window_start[link] = -1;
      window_end[link] = -1;
    end
  end

  always @(posedge clk) begin
    cycle++;

    // core reset, held for the requested number of edges
    if (core_reset_request > 0) begin
      rst_n <= 1'b0;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      core_assert_cycle = cycle;
      for (int link = 0; link < LINKS; link++) begin
        if (link_state[link] != LINK_WAIT) begin
          while (!is_barrier(link_ptr[link], link)) link_ptr[link]++;
          link_state[link] = LINK_WAIT;
        end
        frag_valid[link] <= 1'b0;
      end
    end else if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_n <= 1'b1;
        core_release_cycle = cycle;
        ready_seen_after_reset = 1'b0;
      end
    end

    // no transfer while the core is in reset or clears its headers
    if (!rst_n && core_assert_cycle >= 0 && cycle - core_assert_cycle > RESET_SETTLE && frag_ready != '0)
      fail($sformatf("frag_ready %b while rst_n is low", frag_ready));
    if (rst_n && core_release_cycle >= 0 && cycle - core_release_cycle <= HEADER_CLEAR && frag_ready != '0)
      fail($sformatf("frag_ready %b %0d cycles after reset, inside the header clear", frag_ready,
                     cycle - core_release_cycle));
    if (rst_n && !ready_seen_after_reset) begin
      if (frag_ready == '1) ready_seen_after_reset = 1'b1;
      else if (cycle - core_release_cycle > READY_BOUND) begin
        fail($sformatf("frag_ready %b %0d cycles after reset", frag_ready, READY_BOUND + 1));
        ready_seen_after_reset = 1'b1;
      end
    end

    // links stand still while the reset is held
    for (int link = 0; link < LINKS; link++) begin
      if (core_reset_left > 0) continue;
      if (link_state[link] == LINK_SHOW && frag_ready[link]) begin
        frags_at[cycle] += beat_frags(frag_data[link]);
        if (!frag_data[link][FRAG_KIND]) last_quad[link] = cycle;
        if (stim[link_ptr[link]][293]) window_start[link] = cycle;
        if (stim[link_ptr[link]][294]) window_end[link] = cycle;
        link_ptr[link]++;
        enter_entry(link);
      end else if (link_state[link] == LINK_GAP) begin
        link_gap[link]--;
        if (link_gap[link] == 0) begin
          link_state[link] = LINK_SHOW;
          frag_valid[link] <= 1'b1;
        end
      end else if (link_state[link] == LINK_WAIT && link_release[link]) begin
        link_release[link] = 1'b0;
        link_ptr[link]++;
        enter_entry(link);
      end
    end
  end

  // L2 side
  int ready_mode [CHANNELS];
  int ready_probability [CHANNELS];
  int l2_reset_request = 0;
  int l2_reset_left = 0;
  bit l2_ready_after = 1'b0;
  longint l2_assert_cycle = -1;
  bit l2_reset_done = 1'b1;
  int unsigned random_state = 32'h1234_5678;
  bit hold_valid [CHANNELS];
  logic [63:0] hold_data [CHANNELS];
  logic hold_last [CHANNELS];
  logic [63:0] rx_buffer [CHANNELS][MAX_WORDS + 1];
  int rx_count [CHANNELS];
  int rx_length [CHANNELS];
  int header_seen [CHANNELS];
  bit l2_active = 1'b0;
  bit l2_armed = 1'b0;

  // received blocks, checked at the falling clk edge
  logic [63:0] done_words [$];
  int done_length [$];
  int done_channel [$];

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int header_length(logic [63:0] header);
    int count = 0;
    if (header[HDR_MARKER]) return 1;
    for (int lane = 0; lane < LANES; lane++)
      count += int'(header[HDR_COUNT_LSB + 3*lane +: 3]) + int'(header[HDR_TAIL_LSB + lane]);
    if (header[HDR_RAW]) return 1 + count;
    return 1 + (PACKED_W * count + 63) / 64;
  endfunction

  initial begin
    l2_ready = '1;
    for (int c = 0; c < CHANNELS; c++) begin
      ready_mode[c] = READY_HIGH;
      ready_probability[c] = 128;
      hold_valid[c] = 1'b0;
      rx_count[c] = 0;
      header_seen[c] = 0;
    end
  end

  always @(posedge l2_clk) begin
    l2_cycle++;

    if (l2_reset_request > 0) begin
      l2_rst_n <= 1'b0;
      l2_reset_left = l2_reset_request;
      l2_reset_request = 0;
      l2_assert_cycle = l2_cycle;
    end else if (l2_reset_left > 0) begin
      l2_reset_left--;
      if (l2_reset_left == 0) begin
        l2_rst_n <= 1'b1;
        l2_reset_done = 1'b1;
        if (l2_ready_after)
          for (int c = 0; c < CHANNELS; c++) ready_mode[c] = READY_HIGH;
      end
    end

    // outputs before the first L2 reset has acted come from the power-up state and are not judged
    if (l2_assert_cycle >= 0 && l2_cycle - l2_assert_cycle > RESET_SETTLE) l2_armed = 1'b1;

    for (int c = 0; c < CHANNELS; c++) begin
      if (l2_valid[c] && l2_armed) l2_active = 1'b1;
      if (!l2_rst_n || !l2_armed) begin
        if (l2_assert_cycle >= 0 && l2_cycle - l2_assert_cycle > RESET_SETTLE && l2_valid[c])
          fail($sformatf("l2_%0d_valid high while l2_rst_n is low", c));
        hold_valid[c] = 1'b0;
        rx_count[c] = 0;
      end else begin
        if (hold_valid[c] && (!l2_valid[c] || l2_data[c] !== hold_data[c] || l2_last[c] !== hold_last[c]))
          fail($sformatf("l2_%0d valid, data or last changed while ready was low", c));
        if (l2_valid[c] && l2_ready[c]) begin
          if (rx_count[c] == 0) begin
            rx_length[c] = header_length(l2_data[c]);
            header_seen[c]++;
          end
          rx_buffer[c][rx_count[c]] = l2_data[c];
          rx_count[c]++;
          if (l2_last[c] != (rx_count[c] == rx_length[c]))
            fail($sformatf("l2_%0d_last %0d on word %0d of a block of %0d words (header %h)", c, l2_last[c],
                           rx_count[c], rx_length[c], rx_buffer[c][0]));
          if (l2_last[c] || rx_count[c] >= rx_length[c] || rx_count[c] > MAX_WORDS) begin
            for (int w = 0; w < rx_count[c]; w++) done_words.push_back(rx_buffer[c][w]);
            done_length.push_back(rx_count[c]);
            done_channel.push_back(c);
            rx_count[c] = 0;
          end
        end
        hold_valid[c] = l2_valid[c] && !l2_ready[c];
        hold_data[c] = l2_data[c];
        hold_last[c] = l2_last[c];
      end

      case (ready_mode[c])
        READY_HIGH: l2_ready[c] <= 1'b1;
        READY_LOW: l2_ready[c] <= 1'b0;
        default: l2_ready[c] <= (next_random() % 256) < ready_probability[c];
      endcase
    end
  end

  // expected items
  int item_kind [];
  int item_phase [];
  int item_epoch [];
  bit item_required [];
  int item_channel [];
  int item_start [];
  int item_length [];
  bit item_clear [];
  int item_tile [];
  int item_quad [];
  int item_lane [];
  int item_word [];
  int item_next [];
  int phase_first [int];
  int phase_last [int];

  // phase state
  int phase = -1;
  int phase_mode = MODE_EXACT;
  int phase_flags = 0;
  bit phase_reset = 1'b0;
  int leftover = -1;
  int leftover_matched = 0;
  int block_head [int];
  int leftover_head [int];
  int marker_items [CHANNELS][$];
  int leftover_markers [CHANNELS][$];
  int node_left [string];
  int nodes_left_channel [CHANNELS];
  int required_left = 0;
  int marker_count [CHANNELS];

  // pass tracking per tile
  int pass_next [TILES];
  bit pass_open [TILES];
  int pass_base [TILES];
  int pass_flags [TILES];
  int pass_min [TILES];
  int pass_nodes [TILES];
  bit pass_tail [TILES];
  bit tile_seen [TILES];
  int open_passes [CHANNELS];

  // channel = slice[1] = x[3] ^ y[2]
  function automatic int tile_channel(int tile);
    return ((tile >> 1) ^ (tile >> 7)) & 1;
  endfunction

  function automatic void clear_passes();
    for (int tile = 0; tile < TILES; tile++) begin
      pass_next[tile] = 0;
      pass_open[tile] = 1'b0;
    end
    for (int c = 0; c < CHANNELS; c++) open_passes[c] = 0;
  endfunction

  function automatic void load_expect();
    int index = 0;
    int count = 0;
    while (index < EXPECT_SIZE && expect_mem[index][63:60] != 4'(KIND_END)) begin
      int kind = int'(expect_mem[index][63:60]);
      count++;
      if (kind == KIND_BLOCK) index += 1 + int'(expect_mem[index][31:0]);
      else if (kind == KIND_NODE) index += 2;
      else index += 1;
    end
    if (index >= EXPECT_SIZE) begin
      fail("expected file has no end record");
      return;
    end
    item_kind = new[count];
    item_phase = new[count];
    item_epoch = new[count];
    item_required = new[count];
    item_channel = new[count];
    item_start = new[count];
    item_length = new[count];
    item_clear = new[count];
    item_tile = new[count];
    item_quad = new[count];
    item_lane = new[count];
    item_word = new[count];
    item_next = new[count];
    index = 0;
    for (int i = 0; i < count; i++) begin
      logic [63:0] meta = expect_mem[index];
      item_kind[i] = int'(meta[63:60]);
      item_phase[i] = int'(meta[59:48]);
      item_epoch[i] = int'(meta[47:40]);
      item_required[i] = meta[39];
      item_channel[i] = int'(meta[38]);
      item_start[i] = index + 1;
      item_next[i] = -1;
      if (!phase_first.exists(item_phase[i])) phase_first[item_phase[i]] = i;
      phase_last[item_phase[i]] = i;
      if (item_kind[i] == KIND_BLOCK) begin
        item_length[i] = int'(meta[31:0]);
        item_tile[i] = int'(expect_mem[index + 1][HDR_TILE_LSB +: TILE_W]);
        item_quad[i] = int'(expect_mem[index + 1][HDR_QUAD_LSB +: 4]);
        index += 1 + item_length[i];
      end else if (item_kind[i] == KIND_NODE) begin
        item_length[i] = 1;
        item_quad[i] = int'(meta[3:0]);
        item_tile[i] = int'(meta[16:4]);
        item_lane[i] = int'(meta[18:17]);
        item_word[i] = index + 1;
        index += 2;
      end else begin
        item_length[i] = 1;
        item_clear[i] = meta[0];
        index += 1;
      end
    end
  endfunction

  function automatic string node_key(int tile, int quad, int lane, logic [63:0] node);
    return $sformatf("%0d/%0d/%0d/%h", tile, quad, lane, node);
  endfunction

  function automatic void start_phase(int number, int mode, int flags);
    if (phase >= 0) begin
      if (phase_mode != MODE_LOOSE) fail($sformatf("phase %0d started while phase %0d is open", number, phase));
      leftover = phase;
      leftover_matched = 0;
      leftover_head = block_head;
      for (int c = 0; c < CHANNELS; c++) leftover_markers[c] = marker_items[c];
    end
    phase = number;
    phase_mode = mode;
    phase_flags = flags;
    phase_reset = 1'b0;
    block_head.delete();
    node_left.delete();
    required_left = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      marker_items[c].delete();
      marker_count[c] = 0;
      nodes_left_channel[c] = 0;
    end
    if (mode == MODE_PROPERTY)
      for (int tile = 0; tile < TILES; tile++) tile_seen[tile] = 1'b0;
    if (!phase_first.exists(number)) return;
    begin
      int last_of_key [int];
      for (int i = phase_first[number]; i <= phase_last[number]; i++) begin
        if (item_required[i]) required_left++;
        if (item_kind[i] == KIND_BLOCK) begin
          int key = item_tile[i] * 16 + item_quad[i];
          if (last_of_key.exists(key)) item_next[last_of_key[key]] = i;
          else block_head[key] = i;
          last_of_key[key] = i;
        end else if (item_kind[i] == KIND_MARKER) begin
          marker_items[item_channel[i]].push_back(i);
        end else if (item_kind[i] == KIND_NODE) begin
          string key = node_key(item_tile[i], item_quad[i], item_lane[i], expect_mem[item_word[i]]);
          if (node_left.exists(key)) node_left[key]++;
          else node_left[key] = 1;
          nodes_left_channel[item_channel[i]]++;
        end
      end
    end
  endfunction

  function automatic bit same_block(int item, int first, int length);
    if (item_length[item] != length) return 1'b0;
    for (int w = 0; w < length; w++)
      if (expect_mem[item_start[item] + w] !== done_words[first + w]) return 1'b0;
    return 1'b1;
  endfunction

  // finds the received block among the expected ones of its key; optional blocks ahead of it count as lost
  function automatic int take_block(bit from_leftover, int key, int first, int length);
    int item;
    int head;
    if (from_leftover ? !leftover_head.exists(key) : !block_head.exists(key)) return -1;
    head = from_leftover ? leftover_head[key] : block_head[key];
    item = head;
    while (item >= 0) begin
      if (same_block(item, first, length)) break;
      if (item_required[item]) return -1;
      item = item_next[item];
    end
    if (item < 0) return -1;
    if (item_next[item] >= 0) begin
      if (from_leftover) leftover_head[key] = item_next[item];
      else block_head[key] = item_next[item];
    end else begin
      if (from_leftover) leftover_head.delete(key);
      else block_head.delete(key);
    end
    return item;
  endfunction

  function automatic void report_mismatch(int key, int first, int length, int channel);
    int item;
    logic [63:0] header = done_words[first];
    if (!block_head.exists(key)) begin
      fail($sformatf("unexpected block on channel %0d: tile %0d quad %0d, header %h", channel,
                     int'(header[HDR_TILE_LSB +: TILE_W]), int'(header[HDR_QUAD_LSB +: 4]), header));
      return;
    end
    item = block_head[key];
    for (int w = 0; w < MAX_WORDS; w++) begin
      if (w >= length || w >= item_length[item] || expect_mem[item_start[item] + w] !== done_words[first + w]) begin
        fail($sformatf("block tile %0d quad %0d differs at word %0d of %0d (expected %0d words): got %h, expected %h",
                       item_tile[item], item_quad[item], w, length, item_length[item],
                       w < length ? done_words[first + w] : 64'hx,
                       w < item_length[item] ? expect_mem[item_start[item] + w] : 64'hx));
        break;
      end
    end
    if (item_next[item] >= 0) block_head[key] = item_next[item];
    else block_head.delete(key);
    if (item_required[item]) required_left--;
  endfunction

  function automatic void check_marker(int channel, logic [63:0] word);
    bit clear = word[MARKER_CLEAR];
    int item;
    if (word[62:1] != '0) fail($sformatf("marker on channel %0d has stray bits: %h", channel, word));
    if (phase < 0) begin
      fail($sformatf("marker on channel %0d outside any phase", channel));
      return;
    end
    if (phase_mode == MODE_LOOSE) begin
      int found = -1;
      for (int k = 0; k < marker_items[channel].size(); k++)
        if (found < 0 && item_clear[marker_items[channel][k]] == clear) found = k;
      if (found >= 0) begin
        marker_items[channel].delete(found);
        return;
      end
      for (int k = 0; k < leftover_markers[channel].size(); k++)
        if (found < 0 && item_clear[leftover_markers[channel][k]] == clear) found = k;
      if (found >= 0) leftover_markers[channel].delete(found);
      else fail($sformatf("unexpected marker (clear %0d) on channel %0d", clear, channel));
      return;
    end
    if (marker_items[channel].size() == 0) begin
      fail($sformatf("unexpected marker (clear %0d) on channel %0d in phase %0d", clear, channel, phase));
      return;
    end
    item = marker_items[channel].pop_front();
    required_left--;
    if (item_clear[item] != clear)
      fail($sformatf("marker on channel %0d has clear flag %0d, expected %0d", channel, clear, item_clear[item]));
    if (open_passes[channel] != 0)
      fail($sformatf("marker on channel %0d overtook blocks: %0d tile passes still open", channel,
                     open_passes[channel]));
    if (phase_mode == MODE_PROPERTY && nodes_left_channel[channel] != 0)
      fail($sformatf("marker on channel %0d before %0d nodes arrived", channel, nodes_left_channel[channel]));
    marker_count[channel]++;
  endfunction

  function automatic void check_block(int channel, int first, int length);
    logic [63:0] header = done_words[first];
    int tile;
    int quad;
    int base;
    bit raw;
    bit direction;
    int counts [LANES];
    bit tails [LANES];
    int total = 0;
    logic [64*MAX_WORDS-1:0] body;
    logic [63:0] nodes [LANES * (NODE_SLOTS + 1)];
    int depth [LANES * (NODE_SLOTS + 1)];
    int offset_most = 0;
    int block_min = NO_DEPTH;
    bit block_tail = 1'b0;
    int key;
    int item;
    bit strict;

    if (verbose) $display("channel %0d at %0t: %h, %0d words", channel, $time, header, length);
    if (header[HDR_MARKER]) begin
      check_marker(channel, header);
      return;
    end
    if (length != header_length(header)) return;

    tile = int'(header[HDR_TILE_LSB +: TILE_W]);
    quad = int'(header[HDR_QUAD_LSB +: 4]);
    base = int'(header[HDR_BASE_LSB +: DEPTH_W]);
    raw = header[HDR_RAW];
    direction = header[HDR_DIRECTION];
    if (header[39:37] != 3'd0) fail($sformatf("header reserved bits set: %h", header));
    if (tile_channel(tile) != channel) fail($sformatf("tile %0d drained on channel %0d", tile, channel));

    // body nodes in lane order, list before tail
    body = '0;
    for (int w = 1; w < length; w++) body[64*(w-1) +: 64] = done_words[first + w];
    for (int lane = 0; lane < LANES; lane++) begin
      counts[lane] = int'(header[HDR_COUNT_LSB + 3*lane +: 3]);
      tails[lane] = header[HDR_TAIL_LSB + lane];
      if (counts[lane] > NODE_SLOTS) fail($sformatf("lane %0d count %0d: %h", lane, counts[lane], header));
      if (tails[lane] && counts[lane] != NODE_SLOTS)
        fail($sformatf("lane %0d has a tail with %0d nodes: %h", lane, counts[lane], header));
      total += counts[lane] + int'(tails[lane]);
    end
    if (total > LANES * (NODE_SLOTS + 1)) return;
    for (int j = 0; j < total; j++) begin
      if (raw) begin
        nodes[j] = body[64*j +: 64];
        depth[j] = int'(nodes[j][63:40]);
        if (depth[j] < base) fail($sformatf("raw node depth %h under base %h, tile %0d quad %0d", depth[j], base,
                                            tile, quad));
        else if (depth[j] - base > offset_most) offset_most = depth[j] - base;
      end else begin
        logic [55:0] packed_node = body[56*j +: 56];
        depth[j] = base + int'(packed_node[55:40]);
        if (depth[j] > NO_DEPTH) fail($sformatf("offset %h over base %h leaves the depth range", packed_node[55:40],
                                               base));
        nodes[j] = {depth[j][23:0], packed_node[39:0]};
      end
      if (nodes[j][7:0] == 8'd0) fail($sformatf("node with coverage 0 in tile %0d quad %0d", tile, quad));
      if (depth[j] < block_min) block_min = depth[j];
    end
    if (raw && offset_most <= 16'hFFFF)
      fail($sformatf("raw block whose offsets fit: tile %0d quad %0d", tile, quad));
    if (!raw && length > 1 && (PACKED_W * total) % 64 != 0)
      if ((body >> (PACKED_W * total)) != '0) fail($sformatf("padding not zero: tile %0d quad %0d", tile, quad));

    // lists nearest first, tail no nearer than the last node
    begin
      int j = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int k = 0; k < counts[lane] + int'(tails[lane]); k++) begin
          if (k > 0) begin
            bit bad = direction ? depth[j] > depth[j-1] : depth[j] < depth[j-1];
            if (bad) fail($sformatf("lane %0d of tile %0d quad %0d out of order at node %0d", lane, tile, quad, k));
          end
          j++;
        end
        if (tails[lane]) block_tail = 1'b1;
      end
    end

    // match against the expected blocks
    if (phase < 0) begin
      fail($sformatf("block tile %0d quad %0d outside any phase", tile, quad));
      return;
    end
    key = tile * 16 + quad;
    if (phase_mode == MODE_PROPERTY) begin
      int j = 0;
      if (block_tail) fail($sformatf("tail in tile %0d quad %0d where no list overflows", tile, quad));
      for (int lane = 0; lane < LANES; lane++)
        for (int k = 0; k < counts[lane] + int'(tails[lane]); k++) begin
          string name = node_key(tile, quad, lane, nodes[j]);
          if (!node_left.exists(name) || node_left[name] == 0)
            fail($sformatf("node %h in tile %0d quad %0d lane %0d was not sent, or came twice", nodes[j], tile, quad,
                           lane));
          else begin
            node_left[name]--;
            nodes_left_channel[channel]--;
            required_left--;
          end
          j++;
        end
    end else begin
      item = take_block(1'b0, key, first, length);
      if (item < 0 && leftover >= 0) begin
        item = take_block(1'b1, key, first, length);
        if (item >= 0) begin
          leftover_matched++;
          return;
        end
      end
      if (item < 0) report_mismatch(key, first, length, channel);
      else if (item_required[item]) begin
        required_left--;
        if (item_epoch[item] != marker_count[channel])
          fail($sformatf("block tile %0d quad %0d (%0d words) came after %0d markers, expected after %0d", tile, quad,
                         length, marker_count[channel], item_epoch[item]));
      end
    end

    // tile passes: quads 0 to 15 in order, one base and one set of flags
    strict = phase_mode != MODE_LOOSE && !phase_reset;
    if (quad == 0 || (!strict && quad != pass_next[tile])) begin
      if (pass_open[tile]) begin
        if (strict) fail($sformatf("pass of tile %0d cut short at quad %0d", tile, pass_next[tile]));
        pass_open[tile] = 1'b0;
        open_passes[channel]--;
      end
      pass_open[tile] = 1'b1;
      open_passes[channel]++;
      pass_base[tile] = base;
      pass_flags[tile] = int'(header[62:60]) & 5;
      pass_min[tile] = NO_DEPTH;
      pass_nodes[tile] = 0;
      pass_tail[tile] = 1'b0;
      if (phase_mode == MODE_PROPERTY && (phase_flags & 1)) begin
        if (header[HDR_REPLACE] == tile_seen[tile])
          fail($sformatf("tile %0d pass has replace %0d", tile, header[HDR_REPLACE]));
        tile_seen[tile] = 1'b1;
      end
    end else if (quad != pass_next[tile]) begin
      fail($sformatf("tile %0d sent quad %0d, expected quad %0d", tile, quad, pass_next[tile]));
    end else if (base != pass_base[tile] || (int'(header[62:60]) & 5) != pass_flags[tile]) begin
      fail($sformatf("tile %0d quad %0d base or flags differ within a pass: %h", tile, quad, header));
    end
    if (block_min < pass_min[tile]) pass_min[tile] = block_min;
    pass_nodes[tile] += total;
    pass_tail[tile] |= block_tail;
    pass_next[tile] = (quad + 1) % 16;
    if (quad == 15 && pass_open[tile]) begin
      pass_open[tile] = 1'b0;
      open_passes[channel]--;
      if (strict) begin
        if (pass_nodes[tile] == 0 && base != NO_DEPTH)
          fail($sformatf("empty pass of tile %0d has base %h", tile, base));
        if (pass_nodes[tile] != 0 && (!direction || !pass_tail[tile]) && base != pass_min[tile])
          fail($sformatf("tile %0d base %h, nearest node %h", tile, base, pass_min[tile]));
      end
    end
  endfunction

  function automatic void service();
    while (done_length.size() > 0) begin
      int length = done_length.pop_front();
      int channel = done_channel.pop_front();
      check_block(channel, 0, length);
      for (int w = 0; w < length; w++) void'(done_words.pop_front());
    end
  endfunction

  // script
  longint last_active_cycle = 0;

  task automatic tick();
    @(negedge clk);
    if (l2_active || done_length.size() > 0) last_active_cycle = cycle;
    l2_active = 1'b0;
    service();
    if (cycle > watchdog_cycles) begin
      if (phase >= 0 && phase_mode != MODE_LOOSE && required_left > 0) report_missing();
      fail($sformatf("watchdog: %0d cycles", watchdog_cycles));
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish;
    end
  endtask

  function automatic bit links_idle();
    for (int link = 0; link < LINKS; link++)
      if (link_state[link] != LINK_WAIT || link_release[link]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_done(int timeout);
    longint limit = cycle + timeout;
    while (required_left > 0 && cycle < limit) tick();
    if (required_left > 0) report_missing();
  endtask

  function automatic void report_missing();
    int shown = 0;
    if (!phase_first.exists(phase)) return;
    fail($sformatf("phase %0d: %0d expected items missing", phase, required_left));
    foreach (block_head[key])
      if (shown < 4 && item_required[block_head[key]]) begin
        $display("  missing block tile %0d quad %0d", item_tile[block_head[key]], item_quad[block_head[key]]);
        shown++;
      end
    for (int c = 0; c < CHANNELS; c++)
      if (marker_items[c].size() > 0) $display("  missing %0d markers on channel %0d", marker_items[c].size(), c);
    if (nodes_left_channel[0] + nodes_left_channel[1] > 0)
      $display("  missing %0d nodes", nodes_left_channel[0] + nodes_left_channel[1]);
  endfunction

  // committed blocks of a phase cut by a core reset still drain, so some of them must appear
  task automatic close_phase(int quiet, int leftover_least);
    while (cycle - last_active_cycle < quiet || !links_idle()) tick();
    if (phase_mode != MODE_LOOSE && required_left != 0) report_missing();
    if (phase_mode != MODE_LOOSE && !phase_reset)
      for (int c = 0; c < CHANNELS; c++)
        if (open_passes[c] != 0) fail($sformatf("phase %0d ends with %0d open passes on channel %0d", phase,
                                               open_passes[c], c));
    if (leftover_least > 0 && leftover_matched < leftover_least)
      fail($sformatf("%0d blocks committed before the reset drained, expected at least %0d", leftover_matched,
                     leftover_least));
    if (phase_mode == MODE_LOOSE || phase_reset) clear_passes();
    phase = -1;
    leftover = -1;
    leftover_head.delete();
    block_head.delete();
    for (int c = 0; c < CHANNELS; c++) leftover_markers[c].delete();
  endtask

  task automatic apply_reset(int which, int core_length, int l2_length, int l2_delay, bit ready_after);
    if (which & 1) begin
      core_reset_request = core_length;
      phase_reset = 1'b1;
    end
    if (which & 2) begin
      phase_reset = 1'b1;
      for (int k = 0; k < l2_delay; k++) tick();
      @(negedge l2_clk);
      l2_ready_after = ready_after;
      l2_reset_done = 1'b0;
      l2_reset_request = l2_length;
    end
    // return one edge before the core reset ends, so that the next phase's beats meet its first cycle
    while ((which & 1) && (core_reset_request > 0 || core_reset_left > 1) || (which & 2) && !l2_reset_done) tick();
  endtask

  // links that all send quads to one slice are served round robin, so their last quads are close
  function automatic void check_spread(int bound);
    longint first = -1;
    longint last = -1;
    for (int link = 0; link < LINKS; link++) begin
      if (first < 0 || last_quad[link] < first) first = last_quad[link];
      if (last_quad[link] > last) last = last_quad[link];
    end
    if (first < 0 || last - first > bound)
      fail($sformatf("last quads of the links %0d cycles apart, at most %0d expected", last - first, bound));
  endfunction

  task automatic report_window();
    longint first = -1;
    longint last = -1;
    longint frags = 0;
    real value;
    for (int link = 0; link < LINKS; link++) begin
      if (window_start[link] < 0 || window_end[link] < 0) begin
        fail("throughput window not seen on every link");
        return;
      end
      if (first < 0 || window_start[link] > first) first = window_start[link];
      if (last < 0 || window_end[link] < last) last = window_end[link];
    end
    for (longint c = first; c <= last; c++)
      if (frags_at.exists(c)) frags += frags_at[c];
    value = real'(frags) / real'(last - first + 1);
    $display("FIGURE frags_per_cycle %0.3f", value);
    if (value < 16.0) fail($sformatf("throughput %0.3f fragments a cycle, 16 required", value));
  endtask

  initial begin
    logic [319:0] index;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    verbose = $test$plusargs("verbose");
    $readmemh({case_dir, "/", test_name, ".stim.hex"}, stim);
    $readmemh({case_dir, "/", test_name, ".expect.hex"}, expect_mem);
    index = stim[0];
    for (int k = 0; k < LINKS; k++) begin
      link_start[k] = int'(index[64*k +: 32]);
      link_count[k] = int'(index[64*k + 32 +: 32]);
      link_ptr[k] = link_start[k] - 1;
    end
    script_start = int'(index[64*LINKS +: 32]);
    script_count = int'(index[64*LINKS + 32 +: 32]);
    if (script_count == 0) begin
      $display("BENCH FAIL %s: no script in %s", test_name, case_dir);
      $finish;
    end
    load_expect();
    clear_passes();

    for (int step = 0; step < script_count; step++) begin
      logic [319:0] entry;
      int opcode;
      int a0;
      int a1;
      int a2;
      int a3;
      longint limit;
      int seen;
      entry = stim[script_start + step];
      opcode = int'(entry[319:312]);
      a0 = int'(entry[31:0]);
      a1 = int'(entry[63:32]);
      a2 = int'(entry[95:64]);
      a3 = int'(entry[127:96]);
      if (verbose) $display("script %0d at cycle %0d: opcode %0d %0d %0d %0d %0d, %0d items left", step, cycle, opcode,
                            a0, a1, a2, a3, required_left);
      case (opcode)
        CMD_END: break;
        CMD_WATCHDOG: watchdog_cycles = cycle + a0;
        CMD_RUN: begin
          start_phase(a0, a1, a2);
          for (int link = 0; link < LINKS; link++) begin
            link_release[link] = 1'b1;
            last_quad[link] = -1;
          end
        end
        CMD_WAIT_LINKS: begin
          limit = cycle + a0;
          tick();
          while (!links_idle() && cycle < limit) tick();
          if (!links_idle()) fail("links did not finish");
        end
        CMD_WAIT_DONE: wait_done(a0);
        CMD_CLOSE: close_phase(a0, a1);
        CMD_WAIT_CLK: for (int k = 0; k < a0; k++) tick();
        CMD_READY: begin
          @(negedge l2_clk);
          ready_mode[a0] = a1;
          ready_probability[a0] = a2;
        end
        CMD_RESET: apply_reset(a0, a1, a2, a3 & 16'hFFFF, a3[16]);
        CMD_WAIT_HEADER: begin
          seen = header_seen[a0];
          limit = cycle + 20000;
          while (header_seen[a0] == seen && cycle < limit) tick();
          if (header_seen[a0] == seen) fail($sformatf("no block header on channel %0d", a0));
        end
        CMD_WAIT_L2CLK: for (int k = 0; k < a0; k++) @(negedge l2_clk);
        CMD_FIGURE: report_window();
        CMD_SPREAD: check_spread(a0);
        default: fail($sformatf("unknown script opcode %0d", opcode));
      endcase
    end

    for (int k = 0; k < 200; k++) tick();
    if (phase >= 0) fail($sformatf("phase %0d still open at the end", phase));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
