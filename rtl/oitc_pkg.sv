package oitc_pkg;

  // list size: 3 or 4 accepted; 3 brings the slice nearest its planned 28,000 cells, and the
  // four-slot levels define OITC_NODE_SLOTS in their design description
`ifdef OITC_NODE_SLOTS
  parameter int NODE_SLOTS = `OITC_NODE_SLOTS;
`else
  parameter int NODE_SLOTS = 3;
`endif

  parameter int LANES = 4;
  parameter int SLICES = 4;
  parameter int LINKS = 4;
  parameter int SLOTS = 4;
  parameter int QUADS = 16;
  parameter int CHANNELS = 2;
  parameter int SCAN_CHAINS = 8;

  // node: depth, premultiplied RGBA8, coverage
  parameter int NODE_W = 64;
  parameter int DEPTH_W = 24;
  parameter int DEPTH_LSB = 40;
  parameter int RGBA_LSB = 8;
  parameter int COUNT_W = 3;

  // fragment link beat
  parameter int FRAG_W = 277;
  parameter int FRAG_KIND = 276;
  parameter int FRAG_X_LSB = 268;
  parameter int FRAG_Y_LSB = 260;
  parameter int FRAG_QUAD_LSB = 256;
  parameter int CFG_OP_LSB = 8;

  parameter logic [1:0] OP_MODE = 2'd0;
  parameter logic [1:0] OP_FLUSH = 2'd1;
  parameter logic [1:0] OP_CLEAR = 2'd2;
  parameter logic [1:0] OP_NOP = 2'd3;

  // unit tile index: {y[7:1], x[7:2]}; x[1:0] and y[0] are fixed by the interleave
  parameter int TILE_W = 13;

  // slice beat
  parameter int IN_W = 278;
  parameter int IN_TYPE_LSB = 276;
  parameter int IN_SLOT_LSB = 274;
  parameter int IN_FLAG = 273;
  parameter int IN_TILE_LSB = 260;
  parameter int IN_QUAD_LSB = 256;

  parameter logic [1:0] BEAT_QUAD = 2'd0;
  parameter logic [1:0] BEAT_CLOSE = 2'd1;
  parameter logic [1:0] BEAT_MODE = 2'd2;
  parameter logic [1:0] BEAT_DRAIN = 2'd3;

  // block header word
  parameter int HDR_MARKER = 63;
  parameter int HDR_DIRECTION = 62;
  parameter int HDR_RAW = 61;
  parameter int HDR_REPLACE = 60;
  parameter int HDR_COUNT_LSB = 48;
  parameter int HDR_TAIL_LSB = 44;
  parameter int HDR_QUAD_LSB = 40;
  parameter int HDR_TILE_LSB = 24;
  parameter int HDR_BASE_LSB = 0;
  parameter int MARKER_CLEAR = 0;

  // packed node: 16-bit depth offset over the block's base
  parameter int PACKED_W = 56;
  parameter int OFFSET_W = 16;

  parameter int CREDITS = 8;
  parameter int FIFO_DEPTH = 128;
  parameter int HEADER_WORDS = 256;

endpackage
