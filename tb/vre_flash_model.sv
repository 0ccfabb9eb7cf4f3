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
    int     seed;      // content of the vault that was read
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

  // REQUEST SIDE
  bit waiting = 0;
  logic [31:0] waiting_addr;
  real offered_ns = 0.0;   // first cycle of the request now on the port
  int reset_cycles = 0;
  int waiting_returns;   // held, late and short returns left out, as they wait for others

  // Prints every request and return of one channel, for debug (+trace_flash=N).
  int trace_channel = -1;

  initial begin
    void'($value$plusargs("trace_flash=%d", trace_channel));
    req_ready = 0;
    phy_data = 0;
    phy_valid = 0;
    phy_start = 0;
  end

  function automatic bit eligible(int index);
    return_t entry = pending[index];
    if (entry.late)
      return 0;
    if (entry.kind == FAULT_HOLD)
      return hold_open[hold_group[entry.id]];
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
    if (attempt == 0)
      first_requests[CHANNEL]++;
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
    entry.seed = content_seed;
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
        if (!pending[index].late && !(pending[index].kind inside {FAULT_HOLD, FAULT_SHORT, FAULT_FRAGMENT}))
          waiting_returns++;
      returns_waiting[CHANNEL] = pending.size();
      req_ready <= waiting_returns < flash_queue_limit && $urandom_range(99) < 85;
    end
  end

  // PHY SIDE
  task automatic add_chunk(int id, fault_t kind, int vault_seed);
    chunk_t words;
    int slot = id / 128;
    int chunk = id % 128;
    int count = 256;
    beat_t beat;
    build_vault_chunk(vault_seed, slot, chunk, kind, words);
    if (kind == FAULT_SHORT)
      count = 100;
    if (kind == FAULT_CUT)
      count = 200;
    if (kind == FAULT_FRAGMENT)
      count = 2;
    if (kind == FAULT_SPARK)
      beats.push_back('{valid: 1, start: 1, data: words[0][15:0], last_of: -1});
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

  function automatic int pick(bit normal_only);
    int best = -1;
    foreach (pending[index])
      if (eligible(index) && !(normal_only && pending[index].kind inside {FAULT_SHORT, FAULT_FRAGMENT}))
        if (best < 0 || pending[index].ready_ns < pending[best].ready_ns)
          best = index;
    return best;
  endfunction

  task automatic start_next();
    int first = pick(0);
    int second;
    return_t entry;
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
    if (trace_channel == CHANNEL)
      $display("[%0t] ch%0d return slot %0d chunk %0d %s", $time, CHANNEL, entry.id / 128, entry.id % 128,
               entry.kind.name());
    add_chunk(entry.id, entry.kind, entry.seed);
    returns_sent[CHANNEL]++;
    if (entry.kind == FAULT_DUP_BACK)
      add_chunk(entry.id, FAULT_NONE, entry.seed);
    if (entry.kind inside {FAULT_SHORT, FAULT_FRAGMENT}) begin
      second = pick(1);
      entry = pending[second];
      pending.delete(second);
      if (trace_channel == CHANNEL)
        $display("[%0t] ch%0d return slot %0d chunk %0d %s", $time, CHANNEL, entry.id / 128, entry.id % 128,
                 entry.kind.name());
      add_chunk(entry.id, entry.kind, entry.seed);
      if (entry.kind == FAULT_DUP_BACK)
        add_chunk(entry.id, FAULT_NONE, entry.seed);
      returns_sent[CHANNEL]++;
    end
  endtask

  always @(posedge ch_rclk) begin
    beat_t beat;
    if (recorded_id >= 0 && !last_beat_ns.exists(recorded_id))
      last_beat_ns[recorded_id] = $realtime;
    recorded_id = -1;
    if (!armed || (!core_rst_n && !flash_keeps_reads) || !ch_rst_n) begin
      pending.delete();
      beats.delete();
      phy_valid <= 0;
      phy_start <= 0;
      phy_data <= 16'($urandom);
    end else begin
      if (beats.size() == 0)
        start_next();
      if (beats.size() > 0) begin
        beat = beats.pop_front();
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
