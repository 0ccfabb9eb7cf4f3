-- SIZES
const
  SLOTS: 2;
  CHUNKS_PER_SLOT: 1;
  CHUNKS: 2;
  DEPTH: 2;
  GEN_LIMIT: 2;
  BUFFER_DEPTH: 2;
  DUE_MAX: 6;
  COPY_MAX: 6;

  DUPLICATE_BUDGET: 1;
  OVERFLOW_BUDGET: 1;
  RESET_BUDGET: 1;

type
  slot_t: 0..SLOTS - 1;
  part_t: 0..CHUNKS_PER_SLOT - 1;
  chunk_t: 0..CHUNKS - 1;
  chunk_count_t: 0..CHUNKS;
  slot_count_t: 0..SLOTS;
  entry_t: 0..DEPTH - 1;
  gen_t: 1..GEN_LIMIT;
  due_t: 0..DUE_MAX;
  copies_t: 0..COPY_MAX;
  buffer_index_t: 0..BUFFER_DEPTH - 1;
  buffer_count_t: 0..BUFFER_DEPTH;
  budget_t: 0..1;

  entry_state_t: enum { FREE, WAITING, CHECKING };

  entry_r: record
    state: entry_state_t;
    chunk: chunk_t;
    due: due_t;              -- issued or pending copies not yet matched
    retry_used: boolean;
    issue_pending: boolean;
    overflow_seen: boolean;  -- overflow on the channel since the issue
  end;

  -- header as it comes through the boundary FIFO
  return_r: record
    stamp: chunk_t;
    corrupt: boolean;
    overflowed: boolean;
  end;

  check_r: record
    busy: boolean;
    entry: entry_t;
    stamp: chunk_t;
    corrupt: boolean;
  end;

  tracker_r: record
    active: boolean;
    done: boolean;
    torn: boolean;
    mask: array [part_t] of boolean;
    first_gen: gen_t;
  end;

  directory_r: record
    valid: boolean;
    gen: gen_t;
    slot: slot_t;
  end;

var
  -- FLASH
  flash_gen: array [chunk_t] of gen_t;
  copies: array [chunk_t] of copies_t;
  stale: array [chunk_t] of copies_t;  -- reads of another vault, issued before a core reset

  -- CHANNEL
  drained: boolean;
  in_reset: boolean;
  buffer: array [buffer_index_t] of return_r;
  buffer_count: buffer_count_t;
  check: check_r;
  entries: array [entry_t] of entry_r;
  commanded: slot_count_t;
  next_alloc: chunk_count_t;
  next_first_issue: chunk_count_t;

  -- TOP
  tracker: array [slot_t] of tracker_r;
  directory: directory_r;

  -- ENVIRONMENT BUDGETS
  duplicates_left: budget_t;
  overflows_left: budget_t;
  resets_left: budget_t;

  -- GHOST STATE
  reported: array [chunk_t] of boolean;
  reported_good: array [chunk_t] of boolean;
  duplicated: array [chunk_t] of boolean;
  merged_any: boolean;
  merged_best: gen_t;
  merged_first_slot: slot_t;

-- FUNCTIONS
function slot_of(n: chunk_t): slot_t;
begin
  return n / CHUNKS_PER_SLOT;
end;

function part_of(n: chunk_t): part_t;
begin
  return n % CHUNKS_PER_SLOT;
end;

function in_flight(n: chunk_t): copies_t;
var count: copies_t;
begin
  count := copies[n];
  for i: buffer_index_t do
    if i < buffer_count & buffer[i].stamp = n then
      count := count + 1;
    end;
  end;
  return count;
end;

function finished(): boolean;
begin
  return drained
       & (forall n: chunk_t do reported[n] end)
       & (forall s: slot_t do tracker[s].done end)
       & (forall e: entry_t do entries[e].state = FREE end);
end;

procedure clear_entry(e: entry_t);
begin
  entries[e].state := FREE;
  undefine entries[e].chunk;
  undefine entries[e].due;
  undefine entries[e].retry_used;
  undefine entries[e].issue_pending;
  undefine entries[e].overflow_seen;
end;

procedure clear_check();
begin
  check.busy := false;
  undefine check.entry;
  undefine check.stamp;
  undefine check.corrupt;
end;

procedure pop_buffer();
begin
  for i: buffer_index_t do
    if i + 1 < buffer_count then
      buffer[i] := buffer[i + 1];
    end;
  end;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
end;

procedure reissue(e: entry_t);
begin
  if !entries[e].issue_pending then
    entries[e].issue_pending := true;
    entries[e].due := entries[e].due + 1;
  end;
end;

-- DIRECTORY MERGE
procedure merge(s: slot_t; g: gen_t);
begin
  if !directory.valid | g > directory.gen then
    directory.valid := true;
    directory.gen := g;
    directory.slot := s;
  end;

  if !merged_any | g > merged_best then
    merged_best := g;
    merged_first_slot := s;
  end;
  merged_any := true;

  assert directory.valid & directory.gen = merged_best & directory.slot = merged_first_slot
    "directory does not hold the newest merged image";
end;

-- IMAGE TRACKER
procedure report(n: chunk_t; good: boolean; g: gen_t);
var s: slot_t;
var p: part_t;
begin
  s := slot_of(n);
  p := part_of(n);

  assert !reported[n] "chunk reported twice";
  reported[n] := true;
  reported_good[n] := good;

  if !tracker[s].active | tracker[s].done then
    error "report for an image that is not in flight";
  end;

  if tracker[s].mask[p] then
    tracker[s].torn := true;
  end;
  tracker[s].mask[p] := true;

  if !good then
    tracker[s].torn := true;
  elsif isundefined(tracker[s].first_gen) then
    tracker[s].first_gen := g;
  elsif tracker[s].first_gen != g then
    tracker[s].torn := true;
  end;

  if forall q: part_t do tracker[s].mask[q] end then
    tracker[s].done := true;
    if !tracker[s].torn then
      merge(s, tracker[s].first_gen);
    end;
  end;
end;

-- CHUNK FAILED
-- A failure is counted only when no other copy is due. Otherwise the entry
-- waits, because the copy still due may be the good one.
procedure fail_chunk(e: entry_t);
var n: chunk_t;
begin
  n := entries[e].chunk;
  if entries[e].due > 0 then
    entries[e].state := WAITING;
  else
    assert duplicated[n] | in_flight(n) = 0
      "failure counted while a requested copy is still on its way";
    if !entries[e].retry_used then
      entries[e].retry_used := true;
      entries[e].state := WAITING;
      reissue(e);
    else
      report(n, false, 1);
      clear_entry(e);
    end;
  end;
end;

-- START
startstate "start"
  for n: chunk_t do
    flash_gen[n] := 1;
    copies[n] := 0;
    stale[n] := 1;
    reported[n] := false;
    reported_good[n] := false;
    duplicated[n] := false;
  end;

  drained := false;
  in_reset := false;
  buffer_count := 0;
  for i: buffer_index_t do
    undefine buffer[i];
  end;
  clear_check();
  for e: entry_t do
    clear_entry(e);
  end;
  commanded := 0;
  next_alloc := 0;
  next_first_issue := 0;

  for s: slot_t do
    tracker[s].active := false;
    tracker[s].done := false;
    tracker[s].torn := false;
    for p: part_t do
      tracker[s].mask[p] := false;
    end;
    undefine tracker[s].first_gen;
  end;
  directory.valid := false;
  undefine directory.gen;
  undefine directory.slot;

  duplicates_left := DUPLICATE_BUDGET;
  overflows_left := OVERFLOW_BUDGET;
  resets_left := RESET_BUDGET;
  merged_any := false;
  undefine merged_best;
  undefine merged_first_slot;
end;

-- VAULT CONTENT
-- Each chunk gets its generation once, before any request. Chunks of one
-- slot with different generations make a torn image.
ruleset n: chunk_t; g: gen_t do
  rule "write vault"
    commanded = 0 & flash_gen[n] < g
  ==>
    flash_gen[n] := g;
  end;
end;

-- DRAIN AFTER A CORE RESET
-- The model starts just after a core reset, with one read of every chunk still
-- in the flash from a restore of another vault. Its stamp matches, so it must
-- never reach an entry. The RTL ends the drain after two quiet ticks, which
-- stands for this rule only while the PHY holds no read that long.
ruleset n: chunk_t do
  rule "stale return dropped in the drain"
    !drained & stale[n] > 0
  ==>
    stale[n] := stale[n] - 1;
  end;
end;

ruleset n: chunk_t do
  rule "stale return after the drain"
    drained & stale[n] > 0
  ==>
    error "a read from before the core reset meets the restore";
  end;
end;

rule "drain ends"
  !drained & !in_reset & forall n: chunk_t do stale[n] = 0 end
==>
  drained := true;
end;

-- SEQUENCER COMMAND
rule "command"
  drained & commanded < SLOTS
==>
  tracker[commanded].active := true;
  commanded := commanded + 1;
end;

-- ALLOCATE IN CHUNK ORDER
ruleset e: entry_t do
  rule "allocate"
    next_alloc < CHUNKS & slot_of(next_alloc) < commanded & entries[e].state = FREE
  ==>
    entries[e].state := WAITING;
    entries[e].chunk := next_alloc;
    entries[e].due := 1;
    entries[e].retry_used := false;
    entries[e].issue_pending := true;
    entries[e].overflow_seen := false;
    next_alloc := next_alloc + 1;
  end;
end;

-- REQUEST PORT
-- First issues go out oldest first, re-issues in any order.
ruleset e: entry_t do
  rule "issue"
    !in_reset & entries[e].state != FREE & entries[e].issue_pending
    & (entries[e].chunk < next_first_issue
       | forall f: entry_t do
           entries[f].state = FREE | !entries[f].issue_pending
           | entries[f].chunk < next_first_issue
           | entries[f].chunk >= entries[e].chunk
         end)
  ==>
    if entries[e].chunk >= next_first_issue then
      assert entries[e].chunk = next_first_issue "first issue out of chunk order";
      next_first_issue := next_first_issue + 1;
    end;
    entries[e].issue_pending := false;
    entries[e].overflow_seen := false;
    copies[entries[e].chunk] := copies[entries[e].chunk] + 1;
  end;
end;

-- FLASH RETURNS
-- A return may be corrupted (CRC, header or framing), and its data may be
-- dropped by the elastic buffer with the header kept in the boundary FIFO. A
-- return cut short with nothing after it fails on the check's word timeout, so
-- it is a corrupted return here too.
ruleset n: chunk_t; corrupt: boolean; overflowed: boolean do
  rule "flash return"
    !in_reset & copies[n] > 0 & buffer_count < BUFFER_DEPTH
    & (!overflowed | overflows_left > 0)
  ==>
    copies[n] := copies[n] - 1;
    if overflowed then
      overflows_left := overflows_left - 1;
    end;
    buffer[buffer_count].stamp := n;
    buffer[buffer_count].corrupt := corrupt;
    buffer[buffer_count].overflowed := overflowed;
    buffer_count := buffer_count + 1;
  end;
end;

-- A full boundary FIFO loses the header too. The channel then knows only
-- that an overflow happened.
ruleset n: chunk_t do
  rule "flash return lost to overflow"
    !in_reset & copies[n] > 0 & overflows_left > 0
  ==>
    copies[n] := copies[n] - 1;
    overflows_left := overflows_left - 1;
    for e: entry_t do
      if entries[e].state != FREE & !entries[e].issue_pending then
        entries[e].overflow_seen := true;
      end;
    end;
  end;
end;

ruleset n: chunk_t do
  rule "flash drop"
    copies[n] > 0
  ==>
    copies[n] := copies[n] - 1;
  end;
end;

ruleset n: chunk_t do
  rule "flash duplicate"
    copies[n] > 0 & duplicates_left > 0
  ==>
    copies[n] := copies[n] + 1;
    duplicates_left := duplicates_left - 1;
    duplicated[n] := true;
  end;
end;

-- HEADER MATCH
-- The check takes one return at a time and matches its header when it
-- starts, so no return meets an entry that is already in check.
rule "header match"
  !in_reset & buffer_count > 0 & !check.busy
==>
  alias head: buffer[0] do
    if exists e: entry_t do
         entries[e].state = WAITING & entries[e].chunk = head.stamp
       end then
      for e: entry_t do
        if entries[e].state = WAITING & entries[e].chunk = head.stamp then
          -- A duplicate from the flash can bring the count to zero early.
          if entries[e].due > 0 then
            entries[e].due := entries[e].due - 1;
          end;
          if head.overflowed then
            reissue(e);
          else
            entries[e].state := CHECKING;
            check.busy := true;
            check.entry := e;
            check.stamp := head.stamp;
            check.corrupt := head.corrupt;
          end;
        end;
      end;
    end;
  end;
  pop_buffer();
end;

-- VERDICT
rule "verdict"
  check.busy
==>
  alias e: check.entry do
    if entries[e].state != CHECKING | entries[e].chunk != check.stamp then
      error "verdict for an entry not in check";
    end;

    if check.corrupt then
      fail_chunk(e);
    else
      assert !reported[check.stamp] "good return after the chunk ended";
      report(check.stamp, true, flash_gen[check.stamp]);
      clear_entry(e);
    end;
  end;
  clear_check();
end;

-- TIMEOUT
ruleset e: entry_t do
  rule "timeout"
    !in_reset
    & entries[e].state = WAITING & !entries[e].issue_pending
  ==>
    if entries[e].overflow_seen then
      reissue(e);
    elsif !entries[e].retry_used then
      entries[e].retry_used := true;
      reissue(e);
    else
      report(entries[e].chunk, false, 1);
      clear_entry(e);
    end;
  end;
end;

-- CHANNEL RESET
-- The chunk in check is failed without counting, the elastic buffer read
-- side is emptied and returns that reach the pins in reset are lost.
rule "channel reset asserted"
  !in_reset & resets_left > 0
==>
  resets_left := resets_left - 1;
  in_reset := true;

  if check.busy then
    entries[check.entry].state := WAITING;
  end;
  clear_check();

  while buffer_count > 0 do
    pop_buffer();
  end;
end;

ruleset n: chunk_t do
  rule "flash return lost in reset"
    in_reset & copies[n] > 0
  ==>
    copies[n] := copies[n] - 1;
  end;
end;

ruleset n: chunk_t do
  rule "stale return lost in reset"
    in_reset & stale[n] > 0
  ==>
    stale[n] := stale[n] - 1;
  end;
end;

-- The due count is kept, because a copy requested before the reset can
-- still come back after it.
rule "channel reset released"
  in_reset
==>
  in_reset := false;
  for e: entry_t do
    if entries[e].state = WAITING then
      reissue(e);
    end;
  end;
end;

-- RESTORE END
rule "restore finished"
  finished()
==>
  -- Nothing moves. The rule only keeps the final state from being stuck.
end;

-- PROPERTIES
invariant "an entry serves one chunk"
  forall e: entry_t do forall f: entry_t do
    e = f | entries[e].state = FREE | entries[f].state = FREE
    | entries[e].chunk != entries[f].chunk
  end end;

invariant "no entry for an ended chunk"
  forall e: entry_t do
    entries[e].state = FREE | !reported[entries[e].chunk]
  end;

invariant "chunk in check is its entry's"
  !check.busy
  | (entries[check.entry].state = CHECKING & entries[check.entry].chunk = check.stamp);

invariant "image completes only with every chunk reported"
  forall s: slot_t do
    !tracker[s].done
    | forall p: part_t do reported[s * CHUNKS_PER_SLOT + p] end
  end;

invariant "torn exactly when a chunk is bad or differs"
  forall s: slot_t do
    !tracker[s].done
    | (tracker[s].torn
       = !(forall p: part_t do
             reported_good[s * CHUNKS_PER_SLOT + p]
             & flash_gen[s * CHUNKS_PER_SLOT + p] = flash_gen[s * CHUNKS_PER_SLOT]
           end))
  end;

invariant "directory holds the newest good image"
  !finished()
  | (directory.valid
       = (exists s: slot_t do !tracker[s].torn end))
    & (!directory.valid
       | forall s: slot_t do
           tracker[s].torn | flash_gen[s * CHUNKS_PER_SLOT] <= directory.gen
         end);

liveness "every chunk ends"
  finished();
