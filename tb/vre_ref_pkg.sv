package vre_ref_pkg;

  // RETURN FAULTS
  typedef enum int {
    FAULT_NONE,
    FAULT_CRC,         // payload bit flipped after the CRC
    FAULT_SHORT,       // 100 beats, closed by the next start
    FAULT_LONG,        // six extra beats without a start
    FAULT_STAMP,       // stamp of no waiting entry, so the chunk also times out
    FAULT_INDEX,       // wrong chunk index, good CRC
    FAULT_GEN_ZERO,
    FAULT_GEN_HIGH,    // GEN_LIMIT + 1
    FAULT_FRAGMENT,    // two beats only, header incomplete
    FAULT_DROP,        // never returned
    FAULT_LATE_BAD,    // held until the re-read is requested, then sent with a CRC error
    FAULT_DUP_BACK,    // good, sent twice back to back
    FAULT_DUP_LATE,    // good, second copy 4 us later
    FAULT_JUNK,        // good, then valid beats with no chunk open
    FAULT_GAPS,        // good, with phy_valid gaps
    FAULT_HOLD,        // good, held until its hold group is opened
    FAULT_CUT,         // 200 beats and no later start, sent only when no other return waits
    FAULT_SPARK,       // good, right after a lone beat with phy_start
    FAULT_STUB,        // good, right after two beats with phy_start, so one word is buffered
    FAULT_CRC_WAIT,    // payload bit flipped while another return is due, so the failure is not counted
    FAULT_CRC_GOOD,    // payload bit flipped, with a good copy right behind it
    FAULT_DUP_HOLD,    // good, second copy held until held_copies_open and then sent as late as the PHY may
    FAULT_HOLD_LAST    // good, held until its hold group is opened and then sent after every other copy of its
                       // chunk; the plan holds it past the chunk's timeout, which spends the retry
  } fault_t;

  function automatic bit fault_fails(fault_t kind);
    return kind inside {FAULT_CRC, FAULT_CRC_WAIT, FAULT_SHORT, FAULT_LONG, FAULT_STAMP, FAULT_INDEX,
                        FAULT_GEN_ZERO, FAULT_GEN_HIGH, FAULT_FRAGMENT, FAULT_DROP, FAULT_LATE_BAD,
                        FAULT_CUT};
  endfunction

  typedef logic [63:0] chunk_t [64];

  // RUN CONTROL
  int errors = 0;
  int seed = 1;
  bit armed = 0;
  bit core_in_reset = 1;
  bit channel_in_reset [4] = '{1, 1, 1, 1};

  // One tick of the engine's time base, 1024 core cycles
  localparam real TICK_NS = 1024.0 * 7.1428;

  // PARAMETERS OF THE RESTORE IN PROGRESS
  logic [31:0] vault_base = 32'h1000_0000;
  logic [31:0] frame_base = 32'h8000_0000;
  logic [31:0] dir_base = 32'h7000_0000;
  int first_slot = 0;
  int last_slot = -1;
  logic [23:0] gen_limit = 24'hFFFFFF;
  int content_seed = 1;

  // FLASH CONTENT
  int slot_segment [4096];
  int slot_generation [4096];
  int chunk_segment [int];       // overrides by chunk id (128 * slot + c)
  int chunk_generation [int];

  // FLASH MODEL SETTINGS
  real flash_latency_min_ns = 1000.0;
  real flash_latency_max_ns = 3000.0;
  int flash_queue_limit = 12;
  int flash_ready_percent = 85;
  int ready_low_cycles = 0;      // req_ready held low this long in every window of
  int ready_high_cycles = 0;     // ready_low_cycles + ready_high_cycles, when not 0
  bit kept_reads [int];          // chunk ids whose reads the PHYs keep through a channel reset
  bit held_copies_open = 0;
  bit held_copies_late = 0;      // a held copy follows the first return that ends after the open, or is never sent
  real held_open_ns = 0.0;       // when held_copies_open was last set
  bit hold_open [8];
  bit flash_keeps_reads = 0;     // the PHYs keep their reads through a core reset
  fault_t fault_plan [int][$];
  int hold_group [int];
  int requests [int];            // requests seen per chunk id
  real request_ns [int][$];      // first cycle on the port of every request, per chunk id
  real taken_ns [int][$];        // edge at which the PHY took every request, per chunk id
  real held_copy_ns [int];       // begin of the held copy of FAULT_DUP_HOLD, per chunk id
  real held_lapsed_ns [int];     // when a late held copy passed its last moment unsent, per chunk id
  int first_requests [4];        // first requests seen per channel
  real last_beat_ns [int];       // capturing edge of beat 255, per chunk id
  int returns_sent [4];
  // Request hold during a write stall (check_request_hold in the bench): while hold_watch is set,
  // each channel counts the full returns, first good copies of their chunks, that began after
  // the stall began and ended before it ends. Staging holds four chunks, and during the stall no
  // place is freed, since no chunk is written out and a good chunk keeps its place; so four such
  // returns have filled staging. From HOLD_MARGIN_NS after the fourth one ends (hold_from_ns),
  // a first request offered before the stall ends is a miss; so is one taken from hold_settled_ns
  // on, whenever it was offered.
  localparam real HOLD_MARGIN_NS = 1000.0;
  bit hold_watch = 0;
  real hold_settled_ns = 1.0e12;
  int hold_fills [4];
  real hold_from_ns [4];
  int hold_misses [4];
  real hold_miss_ns [4];          // offer of the first miss
  int requests_taken [4];
  int take_limit [4] = '{default: 32'h7FFF_FFFF};   // the PHY takes no request past this count
  int returns_waiting [4];

  // DRAM MODEL SETTINGS
  int wready_percent = 100;
  bit wready_even = 0;           // exactly wready_percent of every 100 cycles, evenly spread
  int awready_percent = 100;
  real stall_from_ns = -1.0;
  real stall_to_ns = -1.0;
  logic [1:0] error_response [logic [31:0]];   // bresp by burst address
  real hold_last_b_ns = 0.0;

  // DRAM MODEL RECORDS
  int chunk_writes [int];
  int dir_writes [16];
  logic [63:0] dir_copy [1024];
  real chunk_accept_ns [$];      // wlast handshake of every chunk burst
  int bursts_responded = 0;
  int bursts_accepted = 0;
  real last_b_ns = 0.0;
  int axi_error_bursts = 0;
  logic [31:0] first_error_addr = 0;

  // REPORTING
  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("[%0t] MISMATCH %s", $time, text);
  endfunction

  // CRC-32 OF IEEE 802.3
  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
    crc = crc ^ {24'h0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  function automatic logic [31:0] chunk_crc(const ref chunk_t words);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int byte_index = 0; byte_index < 508; byte_index++)
      crc = crc_byte(crc, words[byte_index / 8][8 * (byte_index % 8) +: 8]);
    return ~crc;
  endfunction

  function automatic logic [31:0] chunk_residue(const ref chunk_t words);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int byte_index = 0; byte_index < 512; byte_index++)
      crc = crc_byte(crc, words[byte_index / 8][8 * (byte_index % 8) +: 8]);
    return ~crc;
  endfunction

  // CONTENT
  function automatic logic [63:0] mix(logic [63:0] value);
    value = value + 64'h9E3779B97F4A7C15;
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  function automatic int chunk_id(int slot, int chunk);
    return 128 * slot + chunk;
  endfunction

  function automatic int segment_of(int slot, int chunk);
    int id = chunk_id(slot, chunk);
    return chunk_segment.exists(id) ? chunk_segment[id] : slot_segment[slot];
  endfunction

  function automatic int generation_of(int slot, int chunk);
    int id = chunk_id(slot, chunk);
    return chunk_generation.exists(id) ? chunk_generation[id] : slot_generation[slot];
  endfunction

  function automatic logic [63:0] header_word(int slot, int chunk, int segment, int generation, int stamp);
    logic [63:0] word;
    word[9:0] = segment[9:0];
    word[16:10] = chunk[6:0];
    word[40:17] = generation[23:0];
    word[56:41] = stamp[15:0];
    word[63:57] = 7'(slot + 3 * chunk);
    return word;
  endfunction

  // A chunk as stored in flash, with the header faults applied before the CRC. A copy read from
  // an earlier vault gives the generation that it had there.
  function automatic void build_vault_chunk(int vault_seed, int slot, int chunk, fault_t kind,
                                           output chunk_t words, input int vault_generation = -1);
    int number = 32 * slot + chunk / 4;
    int stamp = number % 65536;
    int index = chunk;
    int generation = vault_generation >= 0 ? vault_generation : generation_of(slot, chunk);
    logic [63:0] salt = {32'(vault_seed), 32'(chunk_id(slot, chunk))};
    if (kind == FAULT_STAMP)
      stamp = (stamp + 32768) % 65536;
    if (kind == FAULT_INDEX)
      index = chunk ^ 4;
    if (kind == FAULT_GEN_ZERO)
      generation = 0;
    if (kind == FAULT_GEN_HIGH)
      generation = int'(gen_limit) + 1;
    words[0] = header_word(slot, index, segment_of(slot, chunk), generation, stamp);
    for (int word_index = 1; word_index < 64; word_index++)
      words[word_index] = mix(salt ^ (64'(word_index) << 48));
    words[63][63:32] = chunk_crc(words);
    if (kind inside {FAULT_CRC, FAULT_LATE_BAD, FAULT_CRC_WAIT})
      words[17][5] = ~words[17][5];
  endfunction

  function automatic void build_chunk(int slot, int chunk, fault_t kind, output chunk_t words);
    build_vault_chunk(content_seed, slot, chunk, kind, words);
  endfunction

  function automatic logic [31:0] chunk_address(int slot, int chunk);
    return frame_base + 32'(65536 * slot) + 32'(512 * chunk);
  endfunction

  // EXPECTED CHUNK OUTCOME
  typedef struct {
    bit good;
    int retries;
    int strays;
  } chunk_outcome_t;

  function automatic chunk_outcome_t chunk_outcome(int id);
    chunk_outcome_t outcome = '{good: 1, retries: 0, strays: 0};
    int failures = 0;
    fault_t kind;
    if (!fault_plan.exists(id))
      return outcome;
    for (int attempt = 0; attempt < 8; attempt++) begin
      kind = attempt < fault_plan[id].size() ? fault_plan[id][attempt] : FAULT_NONE;
      if (kind == FAULT_CRC_WAIT)
        continue;
      if (kind == FAULT_HOLD_LAST) begin
        failures++;
        continue;
      end
      if (kind == FAULT_CRC_GOOD) begin
        failures++;
        break;
      end
      if (fault_fails(kind)) begin
        failures++;
        if (kind inside {FAULT_STAMP, FAULT_FRAGMENT})
          outcome.strays++;
        if (failures == 2) begin
          outcome.good = 0;
          break;
        end
      end else begin
        if (kind inside {FAULT_DUP_BACK, FAULT_DUP_LATE, FAULT_SPARK, FAULT_STUB})
          outcome.strays++;
        break;
      end
    end
    outcome.retries = failures > 0 ? 1 : 0;
    return outcome;
  endfunction

  function automatic bit image_good(int slot);
    for (int chunk = 0; chunk < 128; chunk++) begin
      chunk_outcome_t outcome = chunk_outcome(chunk_id(slot, chunk));
      if (!outcome.good)
        return 0;
      if (segment_of(slot, chunk) != slot_segment[slot])
        return 0;
      if (generation_of(slot, chunk) != slot_generation[slot])
        return 0;
    end
    return 1;
  endfunction

  // EXPECTED DIRECTORY
  // Images of one segment may complete in either order, so the merge counters and
  // the slot among equal generations are given as ranges over every order.
  typedef struct {
    int good;
    int torn;
    int written_min;
    int written_max;
    int duplicate_min;
    int duplicate_max;
    int stale_min;
    int stale_max;
    int retries [4];
    int bad [4];
    int strays [4];
  } expected_t;

  int expected_generation [1024];
  int expected_slots [1024][$];

  function automatic void merge_counts(int generations [$], output int written, output int duplicate,
                                       output int stale);
    int newest = -1;
    written = 0;
    duplicate = 0;
    stale = 0;
    foreach (generations[index]) begin
      if (generations[index] > newest) begin
        written++;
        newest = generations[index];
      end else if (generations[index] == newest)
        duplicate++;
      else
        stale++;
    end
  endfunction

  // Every merge order of one segment's images, in lexicographic order of their positions.
  function automatic void order_bounds(int items [$], inout int bounds [6]);
    int order [$];
    int ordered [$];
    int written, duplicate, stale;
    int pivot, swap, value;
    foreach (items[index])
      order.push_back(index);
    forever begin
      ordered.delete();
      foreach (order[index])
        ordered.push_back(items[order[index]]);
      merge_counts(ordered, written, duplicate, stale);
      bounds[0] = written < bounds[0] ? written : bounds[0];
      bounds[1] = written > bounds[1] ? written : bounds[1];
      bounds[2] = duplicate < bounds[2] ? duplicate : bounds[2];
      bounds[3] = duplicate > bounds[3] ? duplicate : bounds[3];
      bounds[4] = stale < bounds[4] ? stale : bounds[4];
      bounds[5] = stale > bounds[5] ? stale : bounds[5];

      // NEXT PERMUTATION
      pivot = order.size() - 2;
      while (pivot >= 0 && order[pivot] > order[pivot + 1])
        pivot--;
      if (pivot < 0)
        break;
      swap = order.size() - 1;
      while (order[swap] < order[pivot])
        swap--;
      value = order[pivot];
      order[pivot] = order[swap];
      order[swap] = value;
      for (int low = pivot + 1, high = order.size() - 1; low < high; low++, high--) begin
        value = order[low];
        order[low] = order[high];
        order[high] = value;
      end
    end
  endfunction

  function automatic expected_t expect_restore();
    expected_t result;
    int by_segment [1024][$];
    result = '{default: 0};
    for (int segment = 0; segment < 1024; segment++) begin
      expected_generation[segment] = -1;
      expected_slots[segment].delete();
    end
    for (int slot = first_slot; slot <= last_slot; slot++) begin
      for (int chunk = 0; chunk < 128; chunk++) begin
        chunk_outcome_t outcome = chunk_outcome(chunk_id(slot, chunk));
        result.retries[chunk % 4] += outcome.retries;
        result.strays[chunk % 4] += outcome.strays;
        result.bad[chunk % 4] += outcome.good ? 0 : 1;
      end
      if (image_good(slot)) begin
        int segment = slot_segment[slot];
        result.good++;
        by_segment[segment].push_back(slot_generation[slot]);
        if (slot_generation[slot] > expected_generation[segment]) begin
          expected_generation[segment] = slot_generation[slot];
          expected_slots[segment].delete();
        end
        if (slot_generation[slot] == expected_generation[segment])
          expected_slots[segment].push_back(slot);
      end else
        result.torn++;
    end
    for (int segment = 0; segment < 1024; segment++) begin
      int bounds [6] = '{1 << 20, 0, 1 << 20, 0, 1 << 20, 0};
      if (by_segment[segment].size() == 0)
        continue;
      order_bounds(by_segment[segment], bounds);
      result.written_min += bounds[0];
      result.written_max += bounds[1];
      result.duplicate_min += bounds[2];
      result.duplicate_max += bounds[3];
      result.stale_min += bounds[4];
      result.stale_max += bounds[5];
    end
    return result;
  endfunction

  function automatic bit entry_matches(int segment, logic [63:0] entry);
    if (expected_generation[segment] < 0)
      return entry == 64'h0;
    if (entry[63] !== 1'b1 || entry[62:36] !== 27'h0 || entry[23:0] !== 24'(expected_generation[segment]))
      return 0;
    foreach (expected_slots[segment][index])
      if (entry[35:24] == 12'(expected_slots[segment][index]))
        return 1;
    return 0;
  endfunction

  // CORE RESET ON THE AXI4-LITE SIDE
  // The slave acts on a core reset from this rising cfg_clk edge after core_rst_n falls, and
  // on its end from this edge after core_rst_n rises, each one edge later for a change close
  // to an edge.
  int core_reset_seen_edge = 3;
  int core_reset_release_edge = 5;

  // CFG RESET ON THE AXI4-LITE SIDE
  // An access offered as cfg_rst_n rises gets its ready at this rising cfg_clk edge after the
  // rise: two edges release the reset synchronizer, and two more the clear of the registers
  // that the core reads.
  int cfg_reset_ready_edge = 5;

  // A core-side access ends with SLVERR when the slave sees the reset at an edge from its
  // acceptance to its response. The slave starts to see it at seen_ns, or as late as
  // seen_late_ns when core_rst_n falls close to an edge, so between the two either is allowed.
  function automatic bit core_response_allowed(real seen_ns, real seen_late_ns, real accepted_ns, real answer_ns,
                                               logic [1:0] resp);
    bit must_fail = accepted_ns < seen_ns - 0.1 && answer_ns > seen_late_ns - 0.1;
    bit must_pass = answer_ns < seen_ns - 0.1 || accepted_ns > seen_late_ns - 0.1;
    if (resp === 2'b00)
      return !must_fail;
    if (resp === 2'b10)
      return !must_pass;
    return 0;
  endfunction

  // SCENARIO SETUP
  function automatic void clear_content();
    chunk_segment.delete();
    chunk_generation.delete();
    fault_plan.delete();
    hold_group.delete();
    requests.delete();
    request_ns.delete();
    taken_ns.delete();
    held_copy_ns.delete();
    held_lapsed_ns.delete();
    last_beat_ns.delete();
    foreach (hold_open[group])
      hold_open[group] = 0;
  endfunction

  function automatic void plan(int slot, int chunk, fault_t first, fault_t second = FAULT_NONE);
    int id = chunk_id(slot, chunk);
    fault_plan[id].delete();
    fault_plan[id].push_back(first);
    if (second != FAULT_NONE)
      fault_plan[id].push_back(second);
  endfunction

  // Every attempt is held, so that a re-read after a channel reset is held too.
  function automatic void hold(int slot, int chunk, int group);
    int id = chunk_id(slot, chunk);
    fault_plan[id].delete();
    repeat (4)
      fault_plan[id].push_back(FAULT_HOLD);
    hold_group[id] = group;
  endfunction

  function automatic void reset_records();
    chunk_writes.delete();
    foreach (dir_writes[burst])
      dir_writes[burst] = 0;
    foreach (dir_copy[entry])
      dir_copy[entry] = 'x;
    chunk_accept_ns.delete();
    axi_error_bursts = 0;
    first_error_addr = 0;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

endpackage
