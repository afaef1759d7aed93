const
  NODE_SLOTS: 2;
  ADDRESSES: 2;
  DEPTHS: 2;
  OTHER_DEPTHS: 1;
  TAIL_HISTORY: 2;

  -- 0 is the design as specified. make model expects every other value to fail:
  -- 3 tail read address sampled at E3
  -- 4 no list copy register
  -- 8 CLOSE drainable at E2
  VARIANT: 0;

type
  address_t: 0..ADDRESSES-1;
  depth_t: 0..DEPTHS-1;
  count_t: 0..NODE_SLOTS;
  position_t: 0..NODE_SLOTS-1;
  history_t: 0..TAIL_HISTORY-1;
  nodes_t: array [position_t] of depth_t;

  list_t: record
    count: count_t;
    nodes: nodes_t;
  end;

  tail_t: record
    valid: boolean;
    history: history_t;
  end;

  kind_t: enum { NONE, QUAD, CLOSE, DRAIN };
  beat_t: record
    kind: kind_t;
    address: address_t;
    open: boolean;
    covered: boolean;
    depth: depth_t;
  end;

  slot_state_t: enum { FREE, OPEN, CLOSING, DRAINABLE, DRAINING };

  lane_t: record
    -- stage registers, E2 to E7
    s2: beat_t;
    s3: beat_t;
    s4: beat_t;
    s5: beat_t;
    s6: beat_t;
    s7: beat_t;

    -- read ports: macro output registers and the flops sampled with them
    list_out: list_t;
    tail_out: tail_t;
    tail_early: tail_t;

    -- datapath registers
    read_data: list_t;
    result: list_t;
    evicted: boolean;
    tail_read_data: tail_t;
    list_copy: list_t;
    tail_result: tail_t;
    tail_copy: tail_t;

    -- SRAM words with their count and tail-valid flops
    lists: array [address_t] of list_t;
    tails: array [address_t] of tail_t;
  end;

var
  lane: lane_t;
  slots: array [address_t] of slot_state_t;

  -- list and tail after every fragment that has passed the insertion and merge stages
  golden_list: array [address_t] of list_t;
  golden_tail: array [address_t] of tail_t;

-- list and tail arithmetic

function inserted(l: list_t; d: depth_t): list_t;
var out: list_t;
var p: count_t;
begin
  p := 0;
  for k: position_t do
    if k < l.count then
      if l.nodes[k] <= d then p := p + 1; end;
    end;
  end;

  out := l;
  if l.count = NODE_SLOTS & p = NODE_SLOTS then
    return out;
  end;
  if l.count < NODE_SLOTS then
    out.count := l.count + 1;
  end;
  for k: position_t do
    if k > p & k < out.count then
      out.nodes[k] := l.nodes[k-1];
    end;
  end;
  out.nodes[p] := d;
  return out;
end;

function evicts(l: list_t): boolean;
begin
  return l.count = NODE_SLOTS;
end;

function merged(t: tail_t): tail_t;
var out: tail_t;
begin
  out.valid := true;
  if t.valid then
    out.history := (t.history + 1) % TAIL_HISTORY;
  else
    out.history := 0;
  end;
  return out;
end;

function same_list(seen: list_t; expected: list_t): boolean;
begin
  if isundefined(seen.count) then return false; end;
  if seen.count != expected.count then return false; end;
  for k: position_t do
    if k < seen.count then
      if isundefined(seen.nodes[k]) then return false; end;
      if seen.nodes[k] != expected.nodes[k] then return false; end;
    end;
  end;
  return true;
end;

function same_tail(seen: tail_t; expected: tail_t): boolean;
begin
  if isundefined(seen.valid) then return false; end;
  if seen.valid != expected.valid then return false; end;
  if !seen.valid then return true; end;
  if isundefined(seen.history) then return false; end;
  return seen.history = expected.history;
end;

-- read ports without forwarding, with nodes past the count and an invalid tail left undefined

function list_read(port: list_t): list_t;
var out: list_t;
begin
  undefine out;
  if isundefined(port.count) then return out; end;
  out.count := port.count;
  for k: position_t do
    if k < port.count then
      if !isundefined(port.nodes[k]) then out.nodes[k] := port.nodes[k]; end;
    end;
  end;
  return out;
end;

function tail_read(port: tail_t): tail_t;
var out: tail_t;
begin
  out := port;
  if isundefined(port.valid) then return out; end;
  if !port.valid then undefine out.history; end;
  return out;
end;

function hit(b: beat_t; a: address_t): boolean;
begin
  return b.kind = QUAD & b.address = a;
end;

-- input choices: a bubble, a QUAD, a CLOSE or a DRAIN
-- address 1 takes depths below OTHER_DEPTHS only, which keeps the run short

function may_enter(kind: kind_t; a: address_t; covered: boolean; d: depth_t): boolean;
begin
  switch kind
  case NONE:
    return a = 0 & !covered & d = 0;
  case QUAD:
    return (slots[a] = FREE | slots[a] = OPEN) & (covered | d = 0) & (a = 0 | d < OTHER_DEPTHS);
  case CLOSE:
    return slots[a] = OPEN & !covered & d = 0;
  case DRAIN:
    return slots[a] = DRAINABLE & !covered & d = 0
      & !exists o: address_t do slots[o] = DRAINING endexists;
  end;
end;

-- one firing is one clock edge, and stages are updated from the oldest beat to the newest
ruleset kind: kind_t; a: address_t; covered: boolean; d: depth_t do
  rule "clock"
    may_enter(kind, a, covered, d)
  ==>
  var old: lane_t;
  var input: list_t;
  var tail_input: tail_t;
  begin
    old := lane;

    -- E7: tail write, tail copy, CLOSE reaches the drain queue
    lane.s7 := old.s6;
    undefine lane.tail_copy;
    if old.s6.kind = QUAD then
      alias a6: old.s6.address do
        lane.tails[a6] := old.tail_result;
        lane.tail_copy := old.tail_result;
      end;
    end;
    if old.s6.kind = CLOSE & VARIANT != 8 then
      slots[old.s6.address] := DRAINABLE;
    end;

    -- E6: list write, list copy, overflow merge
    lane.s6 := old.s5;
    undefine lane.list_copy;
    undefine lane.tail_result;
    if old.s5.kind = QUAD then
      alias a5: old.s5.address do
        lane.lists[a5] := old.result;
        lane.list_copy := old.result;

        cover hit(old.s6, a5) & old.tail_result.valid & old.evicted "tail from the tail result, 1 back";
        if hit(old.s6, a5) then
          tail_input := old.tail_result;
        else
          tail_input := old.tail_read_data;
        end;
        if old.s5.open then
          golden_tail[a5].valid := false;
          undefine golden_tail[a5].history;
        end;
        assert same_tail(tail_input, golden_tail[a5]) "tail seen by a fragment misses an earlier write";
        if old.evicted then
          lane.tail_result := merged(tail_input);
        else
          lane.tail_result := tail_input;
        end;
        golden_tail[a5] := lane.tail_result;
      end;
    end;

    -- E5: insertion loop, tail read data, drain read check
    lane.s5 := old.s4;
    undefine lane.result;
    undefine lane.evicted;
    undefine lane.tail_read_data;
    if old.s4.kind = QUAD then
      alias a4: old.s4.address do
        cover hit(old.s5, a4) & old.s5.covered & old.s4.covered "list from the result register, 1 back";
        if hit(old.s5, a4) then
          input := old.result;
        else
          input := old.read_data;
        end;
        if old.s4.open then
          golden_list[a4].count := 0;
          undefine golden_list[a4].nodes;
        end;
        assert same_list(input, golden_list[a4]) "list seen by a fragment misses an earlier write";
        if old.s4.covered then
          lane.result := inserted(input, old.s4.depth);
          lane.evicted := evicts(input);
        else
          lane.result := input;
          lane.evicted := false;
        end;
        golden_list[a4] := lane.result;

        cover hit(old.s6, a4) & !hit(old.s5, a4) & old.tail_result.valid "tail from the tail result, 2 back";
        cover hit(old.s7, a4) & !hit(old.s6, a4) & !hit(old.s5, a4) & old.tail_copy.valid
          "tail from the tail copy, 3 back";
        if hit(old.s6, a4) then
          lane.tail_read_data := old.tail_result;
        elsif hit(old.s7, a4) then
          lane.tail_read_data := old.tail_copy;
        else
          lane.tail_read_data := tail_read(old.tail_out);
        end;
      end;
    end;
    if old.s4.kind = DRAIN then
      alias a4: old.s4.address do
        assert same_list(old.read_data, golden_list[a4]) "drain read misses a list write";
        assert same_tail(tail_read(old.tail_out), golden_tail[a4])
          "drain read misses a tail write";
        slots[a4] := FREE;
        undefine golden_list[a4];
        undefine golden_tail[a4];
        undefine lane.lists[a4];
        undefine lane.tails[a4];
      end;
    end;

    -- E4: read data register with forwarding, tail read address
    lane.s4 := old.s3;
    undefine lane.read_data;
    undefine lane.tail_out;
    if old.s3.kind = QUAD | old.s3.kind = DRAIN then
      alias a3: old.s3.address do
        cover old.s3.kind = QUAD & hit(old.s5, a3) & !hit(old.s4, a3) & old.s5.covered
          "list from the result register, 2 back";
        cover old.s3.kind = QUAD & hit(old.s6, a3) & !hit(old.s5, a3) & !hit(old.s4, a3) & old.s6.covered
          "list from the copy register, 3 back";
        cover old.s3.kind = QUAD & hit(old.s7, a3) & !hit(old.s6, a3) & !hit(old.s5, a3) & !hit(old.s4, a3)
          & old.s7.covered "list from the SRAM, 4 back";
        cover old.s3.kind = QUAD & hit(old.s7, a3) & !hit(old.s6, a3) & !hit(old.s5, a3) & !hit(old.s4, a3)
          & old.tails[a3].valid "tail from the SRAM, 4 back";
        if old.s3.kind = QUAD & hit(old.s5, a3) then
          lane.read_data := old.result;
        elsif old.s3.kind = QUAD & hit(old.s6, a3) & VARIANT != 4 then
          lane.read_data := old.list_copy;
        else
          lane.read_data := list_read(old.list_out);
        end;
        if VARIANT = 3 then
          lane.tail_out := old.tail_early;
        else
          lane.tail_out := old.tails[a3];
        end;
      end;
    end;

    -- E3: list read address, and an open quad clears its slot's count and tail-valid flops
    lane.s3 := old.s2;
    undefine lane.list_out;
    undefine lane.tail_early;
    if old.s2.kind = QUAD | old.s2.kind = DRAIN then
      alias a2: old.s2.address do
        lane.list_out := old.lists[a2];
        if VARIANT = 3 then
          lane.tail_early := old.tails[a2];
        end;
        if old.s2.kind = QUAD & old.s2.open then
          lane.list_out.count := 0;
          if VARIANT = 3 then lane.tail_early.valid := false; end;
          lane.lists[a2].count := 0;
          lane.tails[a2].valid := false;
        end;
      end;
    end;
    if old.s2.kind = CLOSE & VARIANT = 8 then
      slots[old.s2.address] := DRAINABLE;
    end;

    -- E2: next beat from the crossbar
    cover kind = DRAIN & old.s7.kind = CLOSE & old.s7.address = a "DRAIN right behind its CLOSE";
    cover kind = QUAD & slots[a] = FREE & old.s5.kind = DRAIN & old.s5.address = a "open right behind a drain";
    undefine lane.s2;
    lane.s2.kind := kind;
    switch kind
    case QUAD:
      lane.s2.address := a;
      lane.s2.open := slots[a] = FREE;
      lane.s2.covered := covered;
      if covered then lane.s2.depth := d; end;
      slots[a] := OPEN;
    case CLOSE:
      lane.s2.address := a;
      slots[a] := CLOSING;
    case DRAIN:
      lane.s2.address := a;
      slots[a] := DRAINING;
    end;
  end;
end;

startstate
begin
  undefine lane;
  lane.s2.kind := NONE;
  lane.s3.kind := NONE;
  lane.s4.kind := NONE;
  lane.s5.kind := NONE;
  lane.s6.kind := NONE;
  lane.s7.kind := NONE;
  for a: address_t do
    slots[a] := FREE;
  end;
  undefine golden_list;
  undefine golden_tail;
end;
