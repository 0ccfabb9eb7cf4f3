-- SIZES
const
  INDICES: 2;
  QUEUE_DEPTH: 3;     -- eight in the design
  GEN_LIMIT: 2;
  SLOTS: 1;
  STALL_LIMIT: 3;

type
  index_t: 0..INDICES - 1;
  gen_t: 1..GEN_LIMIT;
  slot_t: 0..SLOTS - 1;
  queue_index_t: 0..QUEUE_DEPTH - 1;
  queue_count_t: 0..QUEUE_DEPTH;
  stall_count_t: 0..STALL_LIMIT;

  -- 0 is an entry that is not valid, else 1 + SLOTS * (generation - 1) + slot
  entry_t: 0..GEN_LIMIT * SLOTS;

  kind_t: enum { UPDATE, READ };

  op_r: record
    kind: kind_t;
    index: index_t;
    gen: gen_t;
    slot: slot_t;
    expected: entry_t;   -- abstract entry when the op entered D0
  end;

  stage_r: record
    valid: boolean;
    op: op_r;
    skipped: boolean;    -- no bank read, so the entry must be forwarded
    data: entry_t;
    changed: boolean;
  end;

  write_register_r: record
    valid: boolean;
    index: index_t;
    data: entry_t;
  end;

  arrival_t: enum { NONE, UPDATE_ONLY, READ_ONLY, UPDATE_FIRST, READ_FIRST };

var
  bank: array [index_t] of entry_t;
  queue: array [queue_index_t] of op_r;
  queue_count: queue_count_t;
  d1: stage_r;
  d2: stage_r;
  d3: stage_r;
  d4: stage_r;
  write_register: write_register_r;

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
function merged(old: entry_t; g: gen_t; s: slot_t): entry_t;
begin
  if old = 0 then
    return make_entry(g, s);
  elsif g > entry_gen(old) then
    return make_entry(g, s);
  else
    return old;
  end;
end;

procedure clear_stage(var x: stage_r);
begin
  x.valid := false;
  undefine x.op;
  undefine x.skipped;
  undefine x.data;
  undefine x.changed;
end;

function same_index(x: stage_r; i: index_t): boolean;
begin
  return x.valid & x.op.index = i;
end;

-- D0 ENTRY
procedure enqueue(kind: kind_t; i: index_t; g: gen_t; s: slot_t);
begin
  queue[queue_count].kind := kind;
  queue[queue_count].index := i;
  queue[queue_count].expected := abstract[i];
  if kind = UPDATE then
    queue[queue_count].gen := g;
    queue[queue_count].slot := s;
    abstract[i] := merged(abstract[i], g, s);
  else
    undefine queue[queue_count].gen;
    undefine queue[queue_count].slot;
  end;
  queue_count := queue_count + 1;
end;

startstate "start"
  for i: index_t do
    bank[i] := 0;
    abstract[i] := 0;
  end;
  for q: queue_index_t do
    undefine queue[q];
  end;
  queue_count := 0;
  clear_stage(d1);
  clear_stage(d2);
  clear_stage(d3);
  clear_stage(d4);
  write_register.valid := false;
  undefine write_register.index;
  undefine write_register.data;
  d1_stalls := 0;
end;

-- ONE CORE CYCLE
-- Each firing is one clock edge. The update and the window read that
-- arrive in it enter the queue in either order.
ruleset arrival: arrival_t; i: index_t; j: index_t; g: gen_t; s: slot_t do
  rule "cycle"
    (arrival = NONE & i = 0 & j = 0 & g = 1 & s = 0)
    | (arrival = UPDATE_ONLY & j = 0 & queue_count < QUEUE_DEPTH)
    | (arrival = READ_ONLY & i = 0 & g = 1 & s = 0 & queue_count < QUEUE_DEPTH)
    | ((arrival = UPDATE_FIRST | arrival = READ_FIRST) & queue_count + 1 < QUEUE_DEPTH)
  ==>
  var write_now: boolean;
  var skip: boolean;
  var stall: boolean;
  var old: entry_t;
  var next_d2: stage_r;
  var next_d4: stage_r;
  begin
    -- D4 WRITE
    write_now := d4.valid & d4.changed;

    -- D3 DECIDE
    clear_stage(next_d4);
    if d3.valid then
      if same_index(d4, d3.op.index) then
        old := d4.data;
      elsif write_register.valid & write_register.index = d3.op.index then
        old := write_register.data;
      elsif d3.skipped then
        error "skipped read has no forwarding source";
      else
        old := d3.data;
      end;

      assert old = d3.op.expected "entry seen is not the one after all earlier updates";

      next_d4.valid := true;
      next_d4.op := d3.op;
      next_d4.skipped := d3.skipped;
      if d3.op.kind = UPDATE then
        next_d4.data := merged(old, d3.op.gen, d3.op.slot);
      else
        next_d4.data := old;
      end;
      next_d4.changed := next_d4.data != old;
    end;

    -- D1 READ OR STALL
    -- One bank, so every D4 write meets every D1 read.
    clear_stage(next_d2);
    stall := false;
    if d1.valid then
      -- A D4 match still reads the bank. Its entry would have left the
      -- write register by the time this op reaches D3.
      skip := same_index(d2, d1.op.index) | same_index(d3, d1.op.index);
      stall := !skip & write_now;
      if !stall then
        next_d2.valid := true;
        next_d2.op := d1.op;
        next_d2.skipped := skip;
        if !skip then
          next_d2.data := bank[d1.op.index];
        end;
      end;
    end;

    if stall then
      assert d1_stalls < STALL_LIMIT "D1 stalled too long";
      d1_stalls := d1_stalls + 1;
    else
      d1_stalls := 0;
    end;

    -- ADVANCE
    if write_now then
      bank[d4.op.index] := d4.data;
    end;

    -- The write register takes every op leaving D4, written or not. An op
    -- that skipped its read on a D3 match finds its entry only here.
    if d4.valid then
      write_register.valid := true;
      write_register.index := d4.op.index;
      write_register.data := d4.data;
    end;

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

    -- D0 ARRIVALS
    switch arrival
    case UPDATE_ONLY:
      enqueue(UPDATE, i, g, s);
    case READ_ONLY:
      enqueue(READ, j, 1, 0);
    case UPDATE_FIRST:
      enqueue(UPDATE, i, g, s);
      enqueue(READ, j, 1, 0);
    case READ_FIRST:
      enqueue(READ, j, 1, 0);
      enqueue(UPDATE, i, g, s);
    else
    end;
  end;
end;

-- PROPERTIES
invariant "no update lost"
  queue_count > 0 | d1.valid | d2.valid | d3.valid | d4.valid
  | forall i: index_t do bank[i] = abstract[i] end;
