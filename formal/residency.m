const
  SLOTS: 2;
  TILES: 3;
  LINKS: 2;
  LINK0_QUADS: 3;
  LINK1_QUADS: 2;
  QUADS: LINK0_QUADS + LINK1_QUADS;
  BARRIERS: 2;
  PIPE_DEPTH: 2;
  RECEIVER_DEPTH: 2;

  -- 0 is the design as specified. make model expects every other value to fail:
  -- 1 header read-modify-writes overlap
  -- 2 CLOSE leaves before the header read
  -- 3 a miss waits while another tile of its header word is resident (tagged header)
  -- 4 the marker does not wait for the credit receiver to empty
  VARIANT: 0;

type
  slot_t: 0..SLOTS-1;
  tile_t: 0..TILES-1;
  link_t: 0..LINKS-1;
  word_t: 0..1;
  bit_t: 0..1;
  choice_t: 0..TILES;
  quad_count_t: 0..QUADS;
  close_count_t: 0..QUADS;
  pipe_count_t: 0..PIPE_DEPTH;
  receiver_count_t: 0..RECEIVER_DEPTH;
  queue_count_t: 0..SLOTS;

  head_kind_t: enum { HEAD_QUAD, HEAD_BARRIER, HEAD_END };
  link_state_t: record
    kind: head_kind_t;
    tile: tile_t;
    quads: 0..QUADS;
    barriers: 0..BARRIERS;
  end;

  slot_state_t: enum { FREE, OPEN, CLOSING };
  header_state_t: enum { QUEUED, READ, DONE };
  entry_t: record
    state: slot_state_t;
    tile: tile_t;
    header: header_state_t;
    image: array [bit_t] of boolean;
    replace: boolean;
    close_pending: boolean;
    quads: quad_count_t;
  end;

  beat_kind_t: enum { QUAD, CLOSE, DRAIN };
  beat_t: record
    kind: beat_kind_t;
    slot: slot_t;
    open: boolean;
    tile: tile_t;
    replace: boolean;
    quads: quad_count_t;
    sequence: close_count_t;
  end;

  list_state_t: enum { IDLE, FILLING, QUEUED_FOR_DRAIN };
  slice_slot_t: record
    state: list_state_t;
    tile: tile_t;
    replace: boolean;
    quads: quad_count_t;
    sequence: close_count_t;
  end;

  drain_state_t: enum { DRAIN_IDLE, DRAIN_REQUESTED, DRAIN_HOLDING };
  block_t: record
    slot: slot_t;
    tile: tile_t;
    replace: boolean;
    quads: quad_count_t;
    sequence: close_count_t;
  end;

  phase_t: enum { RUNNING, FLUSHING, CLEARED };

var
  links: array [link_t] of link_state_t;

  -- top
  table: array [slot_t] of entry_t;
  lru: slot_t;
  header: array [word_t] of array [bit_t] of boolean;
  phase: phase_t;
  barrier_clear: boolean;
  drain_request: boolean;
  free_pending: array [slot_t] of boolean;

  -- crossbar to E7, in order, never stalled by the slice
  pipe: array [0..PIPE_DEPTH-1] of beat_t;
  pipe_count: pipe_count_t;

  -- slice
  lists: array [slot_t] of slice_slot_t;
  drain_queue: array [0..SLOTS-1] of slot_t;
  queue_count: queue_count_t;
  drain_unit: drain_state_t;
  buffer: block_t;

  -- credit receiver of the channel
  receiver: array [0..RECEIVER_DEPTH-1] of block_t;
  receiver_count: receiver_count_t;

  -- checker state
  quads_sent: quad_count_t;
  quads_committed: quad_count_t;
  closes_sent: close_count_t;
  blocks_committed: close_count_t;
  l2_holds: array [tile_t] of boolean;

function word_of(t: tile_t): word_t;
begin
  if t < 2 then return 0; else return 1; end;
end;

function bit_of(t: tile_t): bit_t;
begin
  if t = 1 then return 1; else return 0; end;
end;

-- stream generation

function can_choose(l: link_t; c: choice_t): boolean;
begin
  if links[l].barriers = 0 then
    return c = TILES;
  elsif c < TILES then
    return links[l].quads > 0;
  else
    return true;
  end;
end;

procedure advance(l: link_t; c: choice_t);
begin
  alias h: links[l] do
    if h.barriers = 0 then
      h.kind := HEAD_END;
      undefine h.tile;
    elsif c = TILES then
      h.kind := HEAD_BARRIER;
      h.barriers := h.barriers - 1;
      undefine h.tile;
    else
      h.kind := HEAD_QUAD;
      h.tile := c;
      h.quads := h.quads - 1;
    end;
  end;
end;

-- slot table

function resident(t: tile_t): boolean;
begin
  return exists s: slot_t do table[s].state != FREE & table[s].tile = t endexists;
end;

function word_taken(t: tile_t): boolean;
begin
  return exists s: slot_t do
    table[s].state != FREE & table[s].tile != t & word_of(table[s].tile) = word_of(t)
  endexists;
end;

function close_ready(s: slot_t): boolean;
begin
  return table[s].state = CLOSING & table[s].close_pending
    & (table[s].header = DONE | VARIANT = 2);
end;

function quad_may_go(): boolean;
begin
  return !drain_request & pipe_count < PIPE_DEPTH
    & !exists s: slot_t do close_ready(s) endexists;
end;

-- two slots only: the other slot becomes the least recently used
procedure touch(s: slot_t);
begin
  lru := SLOTS - 1 - s;
end;

-- variant 2 keeps the stale flag, which is what a CLOSE sent ahead of the header read carries
procedure free_entry(s: slot_t);
var keep: boolean;
begin
  if VARIANT = 2 then keep := table[s].replace; end;
  undefine table[s];
  table[s].state := FREE;
  if VARIANT = 2 then table[s].replace := keep; end;
end;

procedure push(b: beat_t);
begin
  pipe[pipe_count] := b;
  pipe_count := pipe_count + 1;
end;

-- slice

procedure queue_pop();
begin
  for i := 0 to SLOTS-2 do
    if i + 1 < queue_count then drain_queue[i] := drain_queue[i+1]; end;
  end;
  undefine drain_queue[queue_count-1];
  queue_count := queue_count - 1;
end;

procedure take(b: beat_t);
begin
  switch b.kind
  case QUAD:
    alias list: lists[b.slot] do
      if b.open then
        assert list.state = IDLE "QUAD with the open flag for a slot in use";
        list.state := FILLING;
        list.tile := b.tile;
        list.quads := 1;
      else
        assert list.state = FILLING "QUAD for a slot that is not open";
        assert list.tile = b.tile "QUAD lands in a slot of another tile";
        list.quads := list.quads + 1;
      end;
    end;

  case CLOSE:
    alias list: lists[b.slot] do
      assert list.state = FILLING "CLOSE for a slot that is not open";
      assert list.quads = b.quads "quads lost before CLOSE";
      list.state := QUEUED_FOR_DRAIN;
      list.replace := b.replace;
      list.sequence := b.sequence;
      drain_queue[queue_count] := b.slot;
      queue_count := queue_count + 1;
    end;

  case DRAIN:
    assert drain_unit = DRAIN_REQUESTED "DRAIN beat without a request";
    assert queue_count > 0 "DRAIN beat with nothing to drain";
    alias head: lists[drain_queue[0]] do
      assert head.state = QUEUED_FOR_DRAIN "drain of a slot that was not closed";
      buffer.slot := drain_queue[0];
      buffer.tile := head.tile;
      buffer.replace := head.replace;
      buffer.quads := head.quads;
      buffer.sequence := head.sequence;
    end;
    drain_unit := DRAIN_HOLDING;
  end;
end;

-- start with every link's first beat chosen

ruleset first0: choice_t; first1: choice_t do
  startstate
  begin
    links[0].quads := LINK0_QUADS;
    links[1].quads := LINK1_QUADS;
    for l: link_t do
      links[l].barriers := BARRIERS;
    end;
    advance(0, first0);
    advance(1, first1);

    undefine table;
    for s: slot_t do
      table[s].state := FREE;
      if VARIANT = 2 then table[s].replace := false; end;
      free_pending[s] := false;
    end;
    lru := 0;
    for w: word_t do
      for b: bit_t do
        header[w][b] := false;
      end;
    end;
    phase := RUNNING;
    undefine barrier_clear;
    drain_request := false;

    undefine pipe;
    pipe_count := 0;

    undefine lists;
    for s: slot_t do
      lists[s].state := IDLE;
    end;
    undefine drain_queue;
    queue_count := 0;
    drain_unit := DRAIN_IDLE;
    undefine buffer;

    undefine receiver;
    receiver_count := 0;

    quads_sent := 0;
    quads_committed := 0;
    closes_sent := 0;
    blocks_committed := 0;
    for t: tile_t do
      l2_holds[t] := false;
    end;
  end;
end;

-- intake and crossbar

ruleset l: link_t; s: slot_t; next: choice_t do
  rule "quad hits an open slot"
    links[l].kind = HEAD_QUAD & table[s].state = OPEN & table[s].tile = links[l].tile
    & quad_may_go() & can_choose(l, next)
  ==>
  var b: beat_t;
  begin
    undefine b;
    b.kind := QUAD;
    b.slot := s;
    b.open := false;
    b.tile := links[l].tile;
    push(b);
    table[s].quads := table[s].quads + 1;
    quads_sent := quads_sent + 1;
    touch(s);
    advance(l, next);
  end;

  rule "quad opens a free slot"
    links[l].kind = HEAD_QUAD & !resident(links[l].tile) & table[s].state = FREE
    & (VARIANT != 3 | !word_taken(links[l].tile))
    & quad_may_go() & can_choose(l, next)
  ==>
  var b: beat_t;
  begin
    alias e: table[s] do
      e.state := OPEN;
      e.tile := links[l].tile;
      e.header := QUEUED;
      if VARIANT != 2 then undefine e.replace; end;
      e.close_pending := false;
      e.quads := 1;
    end;
    undefine b;
    b.kind := QUAD;
    b.slot := s;
    b.open := true;
    b.tile := links[l].tile;
    push(b);
    quads_sent := quads_sent + 1;
    touch(s);
    advance(l, next);
  end;
end;

-- a miss with no free slot closes the least recently used open slot whose header access is done
ruleset l: link_t do
  rule "miss closes a slot"
    links[l].kind = HEAD_QUAD & !resident(links[l].tile)
    & !exists s: slot_t do table[s].state != OPEN endexists
    & exists s: slot_t do table[s].header = DONE endexists
  ==>
  var victim: slot_t;
  begin
    if table[lru].header = DONE then
      victim := lru;
    else
      victim := SLOTS - 1 - lru;
    end;
    cover victim != lru "eviction passes over an LRU slot with its header access pending";
    table[victim].state := CLOSING;
    table[victim].close_pending := true;
  end;
end;

ruleset s: slot_t do
  rule "CLOSE sent"
    close_ready(s) & !drain_request & pipe_count < PIPE_DEPTH
  ==>
  var b: beat_t;
  begin
    closes_sent := closes_sent + 1;
    undefine b;
    b.kind := CLOSE;
    b.slot := s;
    b.replace := table[s].replace;
    b.quads := table[s].quads;
    b.sequence := closes_sent;
    push(b);
    table[s].close_pending := false;
  end;

  rule "free_valid received"
    free_pending[s]
  ==>
  begin
    assert table[s].state = CLOSING "free_valid for a slot that is not closing";
    assert !table[s].close_pending "free_valid before CLOSE was sent";
    cover receiver_count > 0 "free_valid ahead of the slot's block in the receiver";
    free_entry(s);
    free_pending[s] := false;
  end;
end;

rule "DRAIN granted"
  drain_request & pipe_count < PIPE_DEPTH
==>
var b: beat_t;
begin
  undefine b;
  b.kind := DRAIN;
  push(b);
  drain_request := false;
end;

-- header bitmap read-modify-write

ruleset s: slot_t do
  rule "header read"
    table[s].state != FREE & table[s].header = QUEUED
    & (VARIANT = 1 | !exists o: slot_t do table[o].state != FREE & table[o].header = READ endexists)
  ==>
  begin
    alias e: table[s] do
      assert phase != CLEARED "header read during the header clear";
      for b: bit_t do
        e.image[b] := header[word_of(e.tile)][b];
      end;
      e.replace := !e.image[bit_of(e.tile)];
      e.header := READ;
    end;
  end;

  rule "header write"
    table[s].state != FREE & table[s].header = READ
  ==>
  begin
    alias e: table[s] do
      e.image[bit_of(e.tile)] := true;
      for b: bit_t do
        header[word_of(e.tile)][b] := e.image[b];
      end;
      undefine e.image;
      e.header := DONE;
    end;
  end;
end;

-- configuration barrier

ruleset clearing: boolean do
  rule "barrier starts"
    phase = RUNNING & forall l: link_t do links[l].kind = HEAD_BARRIER endforall
  ==>
  begin
    phase := FLUSHING;
    barrier_clear := clearing;
    for s: slot_t do
      if table[s].state = OPEN then
        table[s].state := CLOSING;
        table[s].close_pending := true;
      end;
    end;
  end;
end;

function drained(): boolean;
begin
  return (forall s: slot_t do table[s].state = FREE endforall)
    & (receiver_count = 0 | VARIANT = 4);
end;

rule "header cleared"
  phase = FLUSHING & barrier_clear & drained()
==>
begin
  for w: word_t do
    for b: bit_t do
      header[w][b] := false;
    end;
  end;
  phase := CLEARED;
end;

ruleset next0: choice_t; next1: choice_t do
  rule "marker written"
    ((phase = FLUSHING & !barrier_clear) | phase = CLEARED) & drained()
    & can_choose(0, next0) & can_choose(1, next1)
  ==>
  begin
    assert quads_committed = quads_sent "marker ahead of a block";
    cover barrier_clear "CLEAR completes";
    if barrier_clear then
      for t: tile_t do
        l2_holds[t] := false;
      end;
    end;
    phase := RUNNING;
    undefine barrier_clear;
    advance(0, next0);
    advance(1, next1);
  end;
end;

-- slice

rule "slice takes a beat"
  pipe_count > 0
==>
begin
  take(pipe[0]);
  for i := 0 to PIPE_DEPTH-2 do
    if i + 1 < pipe_count then pipe[i] := pipe[i+1]; end;
  end;
  undefine pipe[pipe_count-1];
  pipe_count := pipe_count - 1;
end;

rule "drain_req"
  queue_count > 0 & drain_unit = DRAIN_IDLE
==>
begin
  assert !drain_request "second drain_req outstanding";
  drain_request := true;
  drain_unit := DRAIN_REQUESTED;
end;

rule "block sent"
  drain_unit = DRAIN_HOLDING & receiver_count < RECEIVER_DEPTH
==>
begin
  receiver[receiver_count] := buffer;
  receiver_count := receiver_count + 1;
  undefine lists[buffer.slot];
  lists[buffer.slot].state := IDLE;
  queue_pop();
  assert !free_pending[buffer.slot] "second free_valid for a slot";
  free_pending[buffer.slot] := true;
  undefine buffer;
  drain_unit := DRAIN_IDLE;
end;

-- credit receiver into the channel FIFO, where order and flags are checked

rule "block committed"
  receiver_count > 0
==>
begin
  alias block: receiver[0] do
    assert block.sequence = blocks_committed + 1 "block leaves out of close order";
    if l2_holds[block.tile] then
      assert !block.replace "later block of a tile carries replace";
    else
      assert block.replace "first block of a tile after the clear carries merge";
    end;
    cover !block.replace "a reopened tile merges";
    l2_holds[block.tile] := true;
    blocks_committed := block.sequence;
    quads_committed := quads_committed + block.quads;
  end;
  for i := 0 to RECEIVER_DEPTH-2 do
    if i + 1 < receiver_count then receiver[i] := receiver[i+1]; end;
  end;
  undefine receiver[receiver_count-1];
  receiver_count := receiver_count - 1;
end;

-- end of every stream

function finished(): boolean;
begin
  return forall l: link_t do links[l].kind = HEAD_END endforall;
end;

rule "streams finished"
  finished()
==>
begin
  assert quads_committed = quads_sent "quads never drained";
  assert pipe_count = 0 & receiver_count = 0 & queue_count = 0 "traffic left at the end";
end;

invariant "a tile is resident in one slot at most"
  forall a: slot_t do forall b: slot_t do
    a != b & table[a].state != FREE & table[b].state != FREE -> table[a].tile != table[b].tile
  endforall endforall;

invariant "a tile is open in one slice slot at most"
  forall a: slot_t do forall b: slot_t do
    a != b & lists[a].state != IDLE & lists[b].state != IDLE -> lists[a].tile != lists[b].tile
  endforall endforall;

invariant "slot table and slice agree on the tile of a slot"
  forall s: slot_t do
    table[s].state != FREE & lists[s].state != IDLE -> table[s].tile = lists[s].tile
  endforall;

cover "a quad waits for its closing tile"
  exists l: link_t do exists s: slot_t do
    links[l].kind = HEAD_QUAD & table[s].state = CLOSING & table[s].tile = links[l].tile
  endexists endexists;

cover "two tiles of one header word resident"
  table[0].state != FREE & table[1].state != FREE
  & word_of(table[0].tile) = word_of(table[1].tile);

liveness "every stream finishes" finished();
