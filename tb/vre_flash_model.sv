module vre_flash_model #(
  parameter int CHANNEL = 0
) (
  input  logic        core_clk,
  input  logic        ch_rclk,
  input  logic        core_rst_n,
  input  logic        ch_rst_n,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [31:0] req_addr,
  output logic [15:0] phy_data,
  output logic        phy_valid,
  output logic        phy_start
);
  import vre_ref_pkg::*;

  typedef struct {
    int     id;
    fault_t kind;
    real    ready_ns;
    bit     late;
    bit     held;      // second copy of FAULT_DUP_HOLD
    int     seed;      // content of the vault that was read
    int     generation;
    real    accepted_ns;
  } return_t;

  typedef struct {
    bit          valid;
    bit          start;
    logic [15:0] data;
    int          last_of;   // chunk id whose beat 255 this is, else -1
  } beat_t;

  return_t pending [$];
  beat_t beats [$];
  int recorded_id = -1;
  real last_end_ns = 0.0;   // last beat of the latest return
  real sending_accepted_ns = 0.0;    // when the PHY took the read of the return now sent
  real last_end_accepted_ns = 0.0;   // when the PHY took the read of the latest return
  bit holding = 0;          // a held copy is pending
  real begun_ns [int];      // begin of the latest return of each chunk id

  // REQUEST SIDE
  bit waiting = 0;
  logic [31:0] waiting_addr;
  real offered_ns = 0.0;   // first cycle of the request now on the port
  int reset_cycles = 0;
  int waiting_returns;   // held, late and short returns left out, as they wait for others
  int window_cycle = 997 * CHANNEL;

  // Prints every request and return of one channel, for debug (+trace_flash=N).
  int trace_channel = -1;

  initial begin
    void'($value$plusargs("trace_flash=%d", trace_channel));
    req_ready = 0;
    phy_data = 0;
    phy_valid = 0;
    phy_start = 0;
  end

  // The PHY begins a return within two ticks of taking its read or of ending the return before
  // it, and within 256 ticks of taking its read.
  function automatic real latest_begin(return_t entry);
    real due = (entry.accepted_ns > last_end_ns ? entry.accepted_ns : last_end_ns) + 2.0 * TICK_NS;
    return due < entry.accepted_ns + 256.0 * TICK_NS ? due : entry.accepted_ns + 256.0 * TICK_NS;
  endfunction

  function automatic bit eligible(int index);
    return_t entry = pending[index];
    if (entry.late)
      return 0;
    // A late held copy may begin right after the return of a read taken after the open, since it
    // then follows the return before it, and within 256 ticks of its own read.
    if (entry.held && held_copies_late)
      return held_copies_open && last_end_ns > held_open_ns && last_end_accepted_ns > held_open_ns;
    if (entry.held)
      return held_copies_open && $realtime >= latest_begin(entry) - 20.0;
    // No later read of a chunk passes its held copy.
    if (holding)
      foreach (pending[other])
        if (pending[other].held && pending[other].id == entry.id
            && pending[other].accepted_ns < entry.accepted_ns)
          return 0;
    if (entry.kind == FAULT_HOLD_LAST) begin
      if (!hold_open[hold_group[entry.id]])
        return 0;
      foreach (pending[other])
        if (other != index && pending[other].id == entry.id)
          return 0;
      return entry.ready_ns <= $realtime;
    end
    if (entry.kind == FAULT_HOLD)
      return hold_open[hold_group[entry.id]];
    // Any other return of a chunk with a hold group also waits for that group.
    if (hold_group.exists(entry.id) && !hold_open[hold_group[entry.id]])
      return 0;
    if (entry.kind == FAULT_CUT && pending.size() > 1)
      return 0;
    return entry.ready_ns <= $realtime;
  endfunction

  task automatic accept_request(logic [31:0] addr);
    logic [31:0] offset = addr - vault_base;
    int number = int'(offset >> 9);
    int slot = number / 32;
    int chunk = 4 * (number % 32) + CHANNEL;
    int id = chunk_id(slot, chunk);
    int attempt;
    fault_t kind;
    return_t entry;
    if (offset[8:0] != 0 || slot < first_slot || slot > last_slot) begin
      fail($sformatf("ch%0d request address %h outside slots %0d..%0d", CHANNEL, addr, first_slot, last_slot));
      return;
    end
    attempt = requests.exists(id) ? requests[id] : 0;
    requests[id] = attempt + 1;
    request_ns[id].push_back(offered_ns);
    taken_ns[id].push_back($realtime);
    if (attempt == 0) begin
      first_requests[CHANNEL]++;
      if (hold_watch && $realtime < stall_to_ns
          && (offered_ns >= hold_from_ns[CHANNEL] || $realtime >= hold_settled_ns)) begin
        if (hold_misses[CHANNEL] == 0)
          hold_miss_ns[CHANNEL] = offered_ns;
        hold_misses[CHANNEL]++;
      end
    end
    kind = fault_plan.exists(id) && attempt < fault_plan[id].size() ? fault_plan[id][attempt] : FAULT_NONE;
    if (trace_channel == CHANNEL)
      $display("[%0t] ch%0d request slot %0d chunk %0d attempt %0d %s", $time, CHANNEL, slot, chunk, attempt, kind.name());
    foreach (pending[index])
      if (pending[index].id == id && pending[index].late) begin
        pending[index].late = 0;
        pending[index].ready_ns = $realtime;
      end
    entry.id = id;
    entry.kind = kind;
    entry.late = kind == FAULT_LATE_BAD;
    entry.held = 0;
    entry.seed = content_seed;
    entry.generation = generation_of(slot, chunk);
    entry.accepted_ns = $realtime;
    entry.ready_ns = $realtime + flash_latency_min_ns
                   + real'($urandom_range(int'(flash_latency_max_ns - flash_latency_min_ns)));
    if (kind == FAULT_DROP)
      return;
    if (kind == FAULT_LATE_BAD)
      entry.ready_ns = 1.0e12;
    if (kind == FAULT_DUP_LATE) begin
      entry.kind = FAULT_NONE;
      pending.push_back(entry);
      entry.ready_ns += 4000.0 + 2560.0;
    end
    if (kind == FAULT_DUP_HOLD) begin
      entry.kind = FAULT_NONE;
      pending.push_back(entry);
      entry.held = 1;
    end
    pending.push_back(entry);
  endtask

  always @(posedge core_clk) begin
    if (!armed || !core_rst_n) begin
      req_ready <= 0;
      waiting = 0;
      reset_cycles = 0;
    end else begin
      if (channel_in_reset[CHANNEL])
        reset_cycles++;
      else
        reset_cycles = 0;
      if (reset_cycles > 3 && req_valid)
        fail($sformatf("ch%0d_req_valid high during the channel reset", CHANNEL));
      if (waiting && !(req_valid && req_addr == waiting_addr) && !channel_in_reset[CHANNEL])
        fail($sformatf("ch%0d request %h withdrawn or changed before ready", CHANNEL, waiting_addr));
      if (!waiting)
        offered_ns = $realtime;
      waiting = 0;
      if (req_valid && req_ready) begin
        requests_taken[CHANNEL]++;
        accept_request(req_addr);
      end
      else if (req_valid) begin
        waiting = 1;
        waiting_addr = req_addr;
      end
      waiting_returns = 0;
      foreach (pending[index])
        if (!pending[index].late && !pending[index].held
            && !(pending[index].kind inside {FAULT_HOLD, FAULT_SHORT, FAULT_FRAGMENT}))
          waiting_returns++;
      returns_waiting[CHANNEL] = pending.size();
      window_cycle = (window_cycle + 1) % (ready_low_cycles + ready_high_cycles + 1);
      req_ready <= waiting_returns < flash_queue_limit && $urandom_range(99) < flash_ready_percent
                   && window_cycle >= ready_low_cycles && requests_taken[CHANNEL] < take_limit[CHANNEL];
    end
  end

  // PHY SIDE
  task automatic add_chunk(int id, fault_t kind, int vault_seed, int generation);
    chunk_t words;
    int slot = id / 128;
    int chunk = id % 128;
    int count = 256;
    beat_t beat;
    build_vault_chunk(vault_seed, slot, chunk, kind, words, generation);
    if (kind == FAULT_SHORT)
      count = 100;
    if (kind == FAULT_CUT)
      count = 200;
    if (kind == FAULT_FRAGMENT)
      count = 2;
    if (kind == FAULT_SPARK)
      beats.push_back('{valid: 1, start: 1, data: words[0][15:0], last_of: -1});
    if (kind == FAULT_STUB) begin
      beats.push_back('{valid: 1, start: 1, data: words[0][15:0], last_of: -1});
      beats.push_back('{valid: 1, start: 0, data: words[0][31:16], last_of: -1});
    end
    for (int index = 0; index < count; index++) begin
      if (kind == FAULT_GAPS && index > 0 && $urandom_range(7) == 0) begin
        beat = '{valid: 0, start: 0, data: 16'($urandom), last_of: -1};
        beats.push_back(beat);
      end
      beat.valid = 1;
      beat.start = index == 0;
      beat.data = words[index / 4][16 * (index % 4) +: 16];
      beat.last_of = index == 255 && !fault_fails(kind) ? id : -1;
      beats.push_back(beat);
    end
    if (kind == FAULT_LONG)
      for (int index = 0; index < 6; index++) begin
        beat = '{valid: 1, start: 0, data: 16'($urandom), last_of: -1};
        beats.push_back(beat);
      end
    if (kind == FAULT_JUNK) begin
      beats.push_back('{valid: 0, start: 0, data: 16'h0, last_of: -1});
      for (int index = 0; index < 5; index++) begin
        beat = '{valid: 1, start: 0, data: 16'($urandom), last_of: -1};
        beats.push_back(beat);
      end
      beats.push_back('{valid: 0, start: 0, data: 16'h0, last_of: -1});
    end
  endtask

  task automatic begin_return(return_t entry);
    if (trace_channel == CHANNEL)
      $display("[%0t] ch%0d return slot %0d chunk %0d %s%s", $time, CHANNEL, entry.id / 128, entry.id % 128,
               entry.kind.name(), entry.held ? " held copy" : "");
    if ($realtime > entry.accepted_ns + 256.0 * TICK_NS)
      fail($sformatf("ch%0d flash model began slot %0d chunk %0d %0.1f ticks after taking its read", CHANNEL,
                     entry.id / 128, entry.id % 128, ($realtime - entry.accepted_ns) / TICK_NS));
    if (entry.held)
      held_copy_ns[entry.id] = $realtime;
    sending_accepted_ns = entry.accepted_ns;
    begun_ns[entry.id] = $realtime;
    if (entry.kind == FAULT_CRC_GOOD) begin
      add_chunk(entry.id, FAULT_CRC, entry.seed, entry.generation);
      add_chunk(entry.id, FAULT_NONE, entry.seed, entry.generation);
    end else
      add_chunk(entry.id, entry.kind, entry.seed, entry.generation);
    if (entry.kind == FAULT_DUP_BACK)
      add_chunk(entry.id, FAULT_NONE, entry.seed, entry.generation);
    returns_sent[CHANNEL]++;
  endtask

  function automatic int pick(bit normal_only);
    int best = -1;
    foreach (pending[index])
      if (eligible(index) && !(normal_only && pending[index].kind inside {FAULT_SHORT, FAULT_FRAGMENT}))
        if (best < 0 || pending[index].ready_ns < pending[best].ready_ns)
          best = index;
    return best;
  endfunction

  task automatic start_next();
    int first;
    int second;
    return_t entry;
    holding = 0;
    foreach (pending[index])
      holding |= pending[index].held;
    first = pick(0);
    if (first < 0)
      return;
    entry = pending[first];
    if (entry.kind inside {FAULT_SHORT, FAULT_FRAGMENT}) begin
      // A short chunk is closed only by the next start, so send it only when one can follow.
      second = -1;
      foreach (pending[index])
        if (index != first && eligible(index) && !(pending[index].kind inside {FAULT_SHORT, FAULT_FRAGMENT}))
          second = index;
      if (second < 0) begin
        first = pick(1);
        if (first < 0)
          return;
        entry = pending[first];
      end
    end
    pending.delete(first);
    begin_return(entry);
    if (entry.kind inside {FAULT_SHORT, FAULT_FRAGMENT}) begin
      second = pick(1);
      entry = pending[second];
      pending.delete(second);
      begin_return(entry);
    end
  endtask

  always @(posedge ch_rclk) begin
    beat_t beat;
    if (recorded_id >= 0 && !last_beat_ns.exists(recorded_id)) begin
      last_beat_ns[recorded_id] = $realtime;
      if (hold_watch && begun_ns[recorded_id] > stall_from_ns && $realtime < stall_to_ns) begin
        hold_fills[CHANNEL]++;
        if (hold_fills[CHANNEL] == 4)
          hold_from_ns[CHANNEL] = $realtime + HOLD_MARGIN_NS;
      end
    end
    recorded_id = -1;
    if (!armed || (!core_rst_n && !flash_keeps_reads) || !ch_rst_n) begin
      if (!armed || (!core_rst_n && !flash_keeps_reads))
        pending.delete();
      else
        for (int index = pending.size() - 1; index >= 0; index--)
          if (!kept_reads.exists(pending[index].id))
            pending.delete(index);
      beats.delete();
      phy_valid <= 0;
      phy_start <= 0;
      phy_data <= 16'($urandom);
    end else begin
      // A late held copy that no return has let go by its last moment is never sent.
      if (held_copies_late)
        for (int index = pending.size() - 1; index >= 0; index--)
          if (pending[index].held && $realtime >= pending[index].accepted_ns + 256.0 * TICK_NS - 20.0) begin
            held_lapsed_ns[pending[index].id] = $realtime;
            pending.delete(index);
          end
      if (beats.size() == 0)
        start_next();
      if (beats.size() > 0) begin
        beat = beats.pop_front();
        if (beats.size() == 0) begin
          last_end_ns = $realtime;
          last_end_accepted_ns = sending_accepted_ns;
        end
        phy_valid <= beat.valid;
        phy_start <= beat.start;
        phy_data <= beat.data;
        recorded_id = beat.last_of;
      end else begin
        phy_valid <= 0;
        phy_start <= 0;
        phy_data <= 16'($urandom);
      end
    end
  end

endmodule
