-- SIZES
const
  INDICES: 2;
  QUEUE_DEPTH: 3;     -- eight in the design
  GEN_LIMIT: 2;
  SLOTS: 1;
  STALL_LIMIT: 3;

type
  index_t: scalarset(INDICES);
  gen_t: 1..GEN_LIMIT;
  slot_t: 0..SLOTS - 1;
  queue_index_t: 0..QUEUE_DEPTH - 1;
  queue_count_t: 0..QUEUE_DEPTH;
  stall_count_t: 0..STALL_LIMIT;

  -- 0 is an entry that is not valid, else 1 + SLOTS * (generation - 1) + slot
  entry_t: 0..GEN_LIMIT * SLOTS;

  -- OP_READ stands for a window read and a copy read alike
  kind_t: enum { OP_UPDATE, OP_CLEAR, OP_READ };

  op_r: record
    kind: kind_t;
    index: index_t;
    gen: gen_t;
    slot: slot_t;
    expected: entry_t;   -- abstract entry when the op entered D0
  end;

  -- d1_match as registered when the op left D1
  match_r: record
    d2: boolean;
    d3: boolean;
    d4: boolean;
  end;

  stage_r: record
    valid: boolean;
    op: op_r;
    match: match_r;
  end;

  result_r: record
    valid: boolean;
    op: op_r;
    entry: entry_t;
    write: boolean;
  end;

  arrival_t: enum { NO_PUSH, PUSH_UPDATE, PUSH_CLEAR, PUSH_READ };

var
  bank: array [index_t] of entry_t;
  macro_dout: entry_t;   -- macro output, set by a read only
  read_data: entry_t;    -- wrapper register, loaded every cycle
  queue: array [queue_index_t] of op_r;
  queue_count: queue_count_t;
  d1: stage_r;
  d2: stage_r;
  d3: stage_r;
  d4: result_r;
  e1: entry_t;
  e2: entry_t;

  -- GHOST STATE
  abstract: array [index_t] of entry_t;
  d1_stalls: stall_count_t;

-- ENTRY FIELDS
function entry_gen(x: entry_t): gen_t;
begin
  return (x - 1) / SLOTS + 1;
end;

function make_entry(g: gen_t; s: slot_t): entry_t;
begin
  return 1 + SLOTS * (g - 1) + s;
end;

-- MERGE RULE
function newer(old: entry_t; g: gen_t): boolean;
begin
  return old = 0 | g > entry_gen(old);
end;

function merged(old: entry_t; g: gen_t; s: slot_t): entry_t;
begin
  if newer(old, g) then
    return make_entry(g, s);
  else
    return old;
  end;
end;

procedure clear_stage(var x: stage_r);
begin
  x.valid := false;
  undefine x.op;
  undefine x.match;
end;

procedure clear_result(var x: result_r);
begin
  x.valid := false;
  undefine x.op;
  undefine x.entry;
  x.write := false;
end;

-- D0 ENTRY
procedure enqueue(kind: kind_t; i: index_t; g: gen_t; s: slot_t);
begin
  queue[queue_count].kind := kind;
  queue[queue_count].index := i;
  undefine queue[queue_count].gen;
  undefine queue[queue_count].slot;
  undefine queue[queue_count].expected;
  switch kind
  case OP_UPDATE:
    queue[queue_count].gen := g;
    queue[queue_count].slot := s;
    queue[queue_count].expected := abstract[i];
    abstract[i] := merged(abstract[i], g, s);
  case OP_READ:
    queue[queue_count].expected := abstract[i];
  case OP_CLEAR:
    abstract[i] := 0;
  end;
  queue_count := queue_count + 1;
end;

startstate "start"
  for i: index_t do
    bank[i] := 0;
    abstract[i] := 0;
  end;
  undefine macro_dout;
  undefine read_data;
  for q: queue_index_t do
    undefine queue[q];
  end;
  queue_count := 0;
  clear_stage(d1);
  clear_stage(d2);
  clear_stage(d3);
  clear_result(d4);
  undefine e1;
  undefine e2;
  d1_stalls := 0;
end;

-- ONE CORE CYCLE
-- Each rule is one clock edge. The push, if any, is taken after the pop of
-- the same edge, so a pushed op waits in D0 for at least one cycle.
procedure step();
  var match: match_r;
  var needs_read: boolean;
  var stall: boolean;
  var old: entry_t;
  var next_d2: stage_r;
  var next_d4: result_r;
begin
  -- D1 MATCH AND STALL
  clear_stage(next_d2);
  stall := false;
  needs_read := false;
  if d1.valid then
    match.d2 := d2.valid & d2.op.index = d1.op.index;
    match.d3 := d3.valid & d3.op.index = d1.op.index;
    match.d4 := d4.valid & d4.op.index = d1.op.index;
    needs_read := d1.op.kind != OP_CLEAR & !(match.d2 | match.d3 | match.d4);
    stall := needs_read & d4.write;
    if !stall then
      next_d2.valid := true;
      next_d2.op := d1.op;
      next_d2.match := match;
    end;
  end;

  if stall then
    assert d1_stalls < STALL_LIMIT "D1 stalled too long";
    d1_stalls := d1_stalls + 1;
  else
    d1_stalls := 0;
  end;

  -- D3 MERGE
  -- Newest first. What was in D2 is now in D4, D3 is now E1 and D4 is
  -- now E2. A clear takes no old entry.
  clear_result(next_d4);
  if d3.valid then
    next_d4.valid := true;
    next_d4.op := d3.op;
    if d3.op.kind = OP_CLEAR then
      next_d4.entry := 0;
      next_d4.write := true;
    else
      if d3.match.d2 then
        old := d4.entry;
      elsif d3.match.d3 then
        old := e1;
      elsif d3.match.d4 then
        old := e2;
      else
        old := read_data;
      end;

      assert old = d3.op.expected "entry seen is not the one after all earlier updates";

      if d3.op.kind = OP_UPDATE & newer(old, d3.op.gen) then
        next_d4.entry := make_entry(d3.op.gen, d3.op.slot);
        next_d4.write := true;
      else
        next_d4.entry := old;
        next_d4.write := false;
      end;
    end;
  end;

  -- SRAM PORT
  -- The wrapper register takes the macro output every cycle. A write
  -- leaves the output as it was, as in the simulation model.
  if isundefined(macro_dout) then
    undefine read_data;
  else
    read_data := macro_dout;
  end;
  if d4.write then
    bank[d4.op.index] := d4.entry;
  elsif needs_read then
    macro_dout := bank[d1.op.index];
  end;

  -- RESULT HISTORY
  -- Bubbles shift through too, with no entry.
  if isundefined(e1) then
    undefine e2;
  else
    e2 := e1;
  end;
  if d4.valid then
    e1 := d4.entry;
  else
    undefine e1;
  end;

  -- ADVANCE
  d4 := next_d4;
  d3 := d2;
  d2 := next_d2;

  if !stall then
    clear_stage(d1);
    if queue_count > 0 then
      d1.valid := true;
      d1.op := queue[0];
      for q: queue_index_t do
        if q + 1 < queue_count then
          queue[q] := queue[q + 1];
        end;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    end;
  end;
end;

-- D0 PUSH
-- At most one op is pushed in a cycle, as in vre_directory, and only while
-- the queue count is below its depth. Clears are not pushed, since they
-- multiply the states by eight, but the stages still handle them.
rule "idle cycle"
  true
==>
begin
  step();
end;

ruleset i: index_t; g: gen_t; s: slot_t do
  rule "update cycle"
    queue_count < QUEUE_DEPTH
  ==>
  begin
    step();
    enqueue(OP_UPDATE, i, g, s);
  end;
end;

ruleset i: index_t do
  rule "window read cycle"
    queue_count < QUEUE_DEPTH
  ==>
  begin
    step();
    enqueue(OP_READ, i, 1, 0);
  end;
end;

-- PROPERTIES
invariant "no update lost"
  queue_count > 0 | d1.valid | d2.valid | d3.valid | d4.valid
  | forall i: index_t do bank[i] = abstract[i] end;
