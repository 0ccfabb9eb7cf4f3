// Reorder table of one flash channel: chunks in flight, returns, retries and reports.
module vre_reorder_table #(
  parameter int REORDER_DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [(REORDER_DEPTH + 7) / 8:0] ch_running,
  input  logic [1:0]  cfg_channel,
  input  logic [7:0]  cfg_timeout,
  input  logic        pause,
  output logic        tick,

  input  logic        cmd_start,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [11:0] cmd_slot,
  input  logic [2:0]  cmd_tag,

  input  logic        hold,
  input  logic        issue_ready,
  input  logic        issue_taken,
  output logic        issue_valid,
  output logic [16:0] issue_number,

  input  logic        lookup_valid,
  input  logic        lookup_overflow,
  input  logic [15:0] lookup_stamp,
  output logic        lookup_done,
  output logic        lookup_found,
  output logic [16:0] lookup_number,

  input  logic        verdict_valid,
  input  logic        verdict_good,
  input  logic [9:0]  verdict_segment,
  input  logic [23:0] verdict_generation,
  input  logic        stray_event,
  input  logic        overflow_event,
  input  logic        return_active,
  input  logic        lost_pending,
  output logic        lost_ack,

  output logic        rpt_valid,
  output logic [2:0]  rpt_tag,
  output logic [6:0]  rpt_chunk,
  output logic        rpt_good,
  output logic [9:0]  rpt_segment,
  output logic [23:0] rpt_generation,
  output logic        sts_retry,
  output logic        sts_bad,
  output logic        sts_stray,
  output logic        sts_overflow,
  output logic        idle
);

  localparam int INDEX_WIDTH = $clog2(REORDER_DEPTH);
  localparam int GROUP_COUNT = (REORDER_DEPTH + 7) / 8;
  localparam int PADDED      = GROUP_COUNT * 8;

  localparam logic [1:0] ENTRY_FREE  = 2'd0;
  localparam logic [1:0] ENTRY_WAIT  = 2'd1;
  localparam logic [1:0] ENTRY_CHECK = 2'd2;

  // Returns due at which an entry's count stops, kept until the entry ends.
  localparam logic [2:0] DUE_FULL = 3'd7;

  // Lowest set bit of each group of eight, as one-hot bits.
  function automatic logic [PADDED-1:0] local_first(input logic [PADDED-1:0] vector);
    logic [PADDED-1:0] first;
    for (int i = 0; i < PADDED; i++) begin
      first[i] = vector[i] & ~|(vector[(i/8)*8 +: 8] & 8'((1 << (i % 8)) - 1));
    end
    return first;
  endfunction

  // Lowest set bit over the groups, as one-hot bits.
  function automatic logic [GROUP_COUNT-1:0] first_group(input logic [GROUP_COUNT-1:0] group_any);
    logic [GROUP_COUNT-1:0] first;
    for (int g = 0; g < GROUP_COUNT; g++) begin
      first[g] = group_any[g] & ~|(group_any & GROUP_COUNT'((1 << g) - 1));
    end
    return first;
  endfunction

  // Group bits widened to their entries.
  function automatic logic [PADDED-1:0] group_mask(input logic [GROUP_COUNT-1:0] group_bits);
    logic [PADDED-1:0] mask;
    for (int i = 0; i < PADDED; i++) begin
      mask[i] = group_bits[i/8];
    end
    return mask;
  endfunction

  // Lowest set bit as a one-hot vector, in groups of eight to keep the depth down.
  function automatic logic [REORDER_DEPTH-1:0] lowest_set(input logic [PADDED-1:0] vector);
    logic [GROUP_COUNT-1:0] group_any;
    for (int g = 0; g < GROUP_COUNT; g++) begin
      group_any[g] = |vector[g*8 +: 8];
    end
    return REORDER_DEPTH'(local_first(vector) & group_mask(first_group(group_any)));
  endfunction

  // ENTRY VIEW
  localparam int VIEW_WIDTH = 20;

  logic [REORDER_DEPTH-1:0] entry_free;
  logic [REORDER_DEPTH-1:0] entry_wait;
  logic [REORDER_DEPTH-1:0] entry_reissue;
  logic [REORDER_DEPTH-1:0] entry_retry;
  logic [REORDER_DEPTH-1:0] entry_overflow;
  logic [16:0]              entry_number [REORDER_DEPTH];
  logic [2:0]               entry_tag [REORDER_DEPTH];
  logic [8:0]               entry_time [REORDER_DEPTH];
  logic [VIEW_WIDTH-1:0]    entry_view [PADDED];

  // Sweep fields: waiting, time, retry, overflow, chunk and tag
  always_comb begin
    for (int i = 0; i < PADDED; i++) begin
      entry_view[i] = '0;
    end
    for (int i = 0; i < REORDER_DEPTH; i++) begin
      entry_view[i] = {entry_wait[i] & ~entry_reissue[i], entry_time[i], entry_retry[i],
                       entry_overflow[i], entry_number[i][4:0], entry_tag[i]};
    end
  end

  // CHANNEL STATE
  // Bit 0 serves the shared control and bit 1 + g the entries of group g. All
  // copies hold the same value.
  logic                   table_running;
  logic [GROUP_COUNT-1:0] group_running;

  assign table_running = ch_running[0];
  assign group_running = ch_running[GROUP_COUNT:1];

  // TICKS
  // The time base stops while staging is full, because a return can then wait in the
  // elastic buffer for as long as the write path stalls, and it must not time out there.
  // The tick count has a ninth bit so that an age of TIMEOUT + 1 ticks can be
  // told from zero with TIMEOUT at 255.
  logic [9:0] prescale_q;
  logic [8:0] now_q;
  logic       tick_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale_q <= 10'd0;
      now_q      <= 9'd0;
      tick_q     <= 1'b0;
    end else begin
      tick_q <= ~pause & (&prescale_q);
      if (!pause) begin
        prescale_q <= prescale_q + 10'd1;
        if (&prescale_q) begin
          now_q <= now_q + 9'd1;
        end
      end
    end
  end

  assign tick = tick_q;

  // DRAIN
  // The flash PHYs are reset with neither the core nor a restore, so a read issued
  // before a core reset or in an earlier restore can still come back with the stamp
  // of a request of the next restore. The PHY rule lets a kept read begin right behind
  // any later return, up to 256 ticks after the PHY accepted it. After a core reset and
  // at each START, commands therefore wait until more than 256 ticks have passed since
  // a request was last on the port (or since the core reset), and until no return has
  // been seen for two whole ticks with the channel running; returns meanwhile are dropped
  // without being counted. sent_ticks_q is held at 0 while a request is on the port and
  // counts tick pulses after it up to 257, so 257 pulses are more than 256 whole ticks
  // (fewer while staging pauses the time base, which only lengthens the wait). Both
  // counts run through a restore, so a START long after the last request and the last
  // return waits for nothing.
  logic [1:0] quiet_ticks_q;
  logic [8:0] sent_ticks_q;
  logic       drained_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_ticks_q <= 2'd0;
      sent_ticks_q  <= 9'd0;
      drained_q     <= 1'b0;
    end else begin
      if (!table_running || return_active) begin
        quiet_ticks_q <= 2'd0;
      end else if (tick_q && quiet_ticks_q != 2'd3) begin
        quiet_ticks_q <= quiet_ticks_q + 2'd1;
      end
      if (!issue_ready) begin
        sent_ticks_q <= 9'd0;
      end else if (tick_q && sent_ticks_q != 9'd257) begin
        sent_ticks_q <= sent_ticks_q + 9'd1;
      end
      drained_q <= (drained_q & ~cmd_start) | ((quiet_ticks_q == 2'd3) & (sent_ticks_q == 9'd257));
    end
  end

  // COMMANDS
  logic        cmd_pending_q;
  logic        cmd_ready_q;
  logic [11:0] cmd_slot_q;
  logic [2:0]  cmd_tag_q;
  logic [4:0]  cmd_chunk_q;
  logic        cmd_take;
  logic        cmd_pending_next;
  logic        alloc_fire;

  assign cmd_take         = cmd_valid & cmd_ready_q;
  assign cmd_pending_next = cmd_take | (cmd_pending_q & ~(alloc_fire & (cmd_chunk_q == 5'd31)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_pending_q <= 1'b0;
      cmd_ready_q   <= 1'b0;
      cmd_slot_q    <= 12'd0;
      cmd_tag_q     <= 3'd0;
      cmd_chunk_q   <= 5'd0;
    end else begin
      cmd_pending_q <= cmd_pending_next;
      cmd_ready_q   <= table_running & drained_q & ~cmd_pending_next;
      if (cmd_take) begin
        cmd_slot_q  <= cmd_slot;
        cmd_tag_q   <= cmd_tag;
        cmd_chunk_q <= 5'd0;
      end else if (alloc_fire) begin
        cmd_chunk_q <= cmd_chunk_q + 5'd1;
      end
    end
  end

  assign cmd_ready = cmd_ready_q;

  // ISSUE
  // Issues go at most every other cycle so that both searches see the last one.
  // The searches are held as one-hot vectors, so that each entry takes its own
  // bit instead of decoding an index.
  logic [REORDER_DEPTH-1:0] reissue_search;
  logic [REORDER_DEPTH-1:0] free_search;
  logic                     reissue_found_q;
  logic [REORDER_DEPTH-1:0] reissue_first_q;
  logic                     free_found_q;
  logic [REORDER_DEPTH-1:0] free_first_q;
  logic                     cooldown_q;
  logic                     issue_clear;
  logic                     reissue_go;
  logic                     alloc_go;
  logic                     reissue_fire;
  logic [PADDED-1:0]        reissue_vector;
  logic [PADDED-1:0]        reissue_local_first;
  logic [GROUP_COUNT-1:0]   reissue_group_any;
  logic [GROUP_COUNT-1:0]   reissue_group_first;
  logic [16:0]              reissue_candidate [GROUP_COUNT];
  logic [GROUP_COUNT-1:0]   reissue_group_q;
  logic [16:0]              reissue_candidate_q [GROUP_COUNT];
  logic [16:0]              reissue_number;

  assign reissue_search = REORDER_DEPTH'(reissue_local_first & group_mask(reissue_group_first));
  assign free_search    = lowest_set(PADDED'(entry_free));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reissue_found_q <= 1'b0;
      reissue_first_q <= '0;
      free_found_q    <= 1'b0;
      free_first_q    <= '0;
      cooldown_q      <= 1'b0;
    end else begin
      reissue_found_q <= |(entry_reissue & entry_wait);
      reissue_first_q <= reissue_search;
      free_found_q    <= |entry_free;
      free_first_q    <= free_search;
      cooldown_q      <= issue_valid;
    end
  end

  // The number of the chosen re-issue is taken in two steps: the first candidate
  // of each group is registered with the search, and the issue picks one of them.
  // An entry waiting for a re-issue keeps its number, so the candidates stay valid.
  assign reissue_vector = PADDED'(entry_reissue & entry_wait);

  always_comb begin
    reissue_local_first = local_first(reissue_vector);
    for (int g = 0; g < GROUP_COUNT; g++) begin
      reissue_group_any[g] = |reissue_vector[g*8 +: 8];
      reissue_candidate[g] = '0;
    end
    for (int i = 0; i < REORDER_DEPTH; i++) begin
      reissue_candidate[i/8] = reissue_candidate[i/8] | (entry_number[i] & {17{reissue_local_first[i]}});
    end
    reissue_group_first = first_group(reissue_group_any);
  end

  always_ff @(posedge clk) begin
    reissue_group_q     <= reissue_group_first;
    reissue_candidate_q <= reissue_candidate;
  end

  always_comb begin
    reissue_number = '0;
    for (int g = 0; g < GROUP_COUNT; g++) begin
      reissue_number = reissue_number | (reissue_candidate_q[g] & {17{reissue_group_q[g]}});
    end
  end

  // The hold stops first requests only. A re-issue goes at once, so that a chunk dropped
  // in a long write stall is already on its way again when the stall ends.
  assign issue_clear  = issue_ready & ~cooldown_q;
  assign reissue_go   = issue_clear & reissue_found_q;
  assign alloc_go     = issue_clear & ~hold & ~reissue_found_q & cmd_pending_q & free_found_q;
  assign reissue_fire = table_running & reissue_go;
  assign alloc_fire   = table_running & alloc_go;
  assign issue_valid  = reissue_fire | alloc_fire;
  assign issue_number = reissue_fire ? reissue_number : {cmd_slot_q, cmd_chunk_q};

  // STAMP MATCH
  // The match is reduced in two registered steps, within each group and across the
  // groups, so lookups finish a cycle later than the entries take them. Every
  // matched entry carries the stamp in its low number bits, so only bit 16 of the
  // number is reduced.
  logic [REORDER_DEPTH-1:0] match_q;
  logic                     match_valid_q;
  logic                     match_overflow_q;
  logic                     match_lookup_q;
  logic [15:0]              match_stamp_q;
  logic                     match_apply;
  logic [GROUP_COUNT-1:0]   match_group_any;
  logic [2:0]               match_group_slot [GROUP_COUNT];
  logic [GROUP_COUNT-1:0]   match_group_high;
  logic [2:0]               match_group_tag [GROUP_COUNT];
  logic [GROUP_COUNT-1:0]   match_group_any_q;
  logic [2:0]               match_group_slot_q [GROUP_COUNT];
  logic [GROUP_COUNT-1:0]   match_group_high_q;
  logic [2:0]               match_group_tag_q [GROUP_COUNT];
  logic                     match_done_q;
  logic                     match_take_q;
  logic                     lookup_done_q;
  logic                     lookup_found_q;
  logic [INDEX_WIDTH-1:0]   check_index_q;
  logic [16:0]              check_number_q;
  logic [2:0]               check_tag_q;
  logic                     match_found;
  logic [INDEX_WIDTH-1:0]   match_index;
  logic                     match_high;
  logic [2:0]               match_tag;

  // The match vector is compared every cycle and used only behind match_valid_q
  // or match_lookup_q, which keeps lookup_valid off the entry comparators.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_q          <= '0;
      match_valid_q    <= 1'b0;
      match_overflow_q <= 1'b0;
      match_lookup_q   <= 1'b0;
    end else begin
      for (int i = 0; i < REORDER_DEPTH; i++) begin
        match_q[i] <= entry_wait[i] & (entry_number[i][15:0] == lookup_stamp);
      end
      match_valid_q    <= lookup_valid & table_running;
      match_overflow_q <= lookup_overflow;
      match_lookup_q   <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      match_stamp_q <= lookup_stamp;
    end
  end

  assign match_apply = match_valid_q & table_running;

  always_comb begin
    for (int g = 0; g < GROUP_COUNT; g++) begin
      match_group_any[g]  = 1'b0;
      match_group_slot[g] = '0;
      match_group_high[g] = 1'b0;
      match_group_tag[g]  = '0;
    end
    for (int i = 0; i < REORDER_DEPTH; i++) begin
      if (match_q[i]) begin
        match_group_any[i/8]  = match_lookup_q;
        match_group_slot[i/8] = match_group_slot[i/8] | 3'(i % 8);
        match_group_high[i/8] = match_group_high[i/8] | entry_number[i][16];
        match_group_tag[i/8]  = match_group_tag[i/8] | entry_tag[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_group_any_q <= '0;
      match_done_q      <= 1'b0;
      match_take_q      <= 1'b0;
    end else begin
      match_group_any_q <= match_group_any;
      match_done_q      <= match_apply;
      match_take_q      <= match_apply & ~match_overflow_q;
    end
  end

  always_ff @(posedge clk) begin
    match_group_slot_q <= match_group_slot;
    match_group_high_q <= match_group_high;
    match_group_tag_q  <= match_group_tag;
  end

  always_comb begin
    match_found = |match_group_any_q;
    match_index = '0;
    match_high  = 1'b0;
    match_tag   = '0;
    for (int g = 0; g < GROUP_COUNT; g++) begin
      if (match_group_any_q[g]) begin
        match_index = match_index | {(INDEX_WIDTH-3)'(g), match_group_slot_q[g]};
        match_high  = match_high | match_group_high_q[g];
        match_tag   = match_tag | match_group_tag_q[g];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_done_q  <= 1'b0;
      lookup_found_q <= 1'b0;
      check_index_q  <= '0;
      check_number_q <= 17'd0;
      check_tag_q    <= 3'd0;
    end else begin
      lookup_done_q  <= match_done_q;
      lookup_found_q <= match_found;
      if (match_take_q) begin
        check_index_q  <= match_index;
        check_number_q <= {match_high, match_stamp_q & {16{match_found}}};
        check_tag_q    <= match_tag;
      end
    end
  end

  assign lookup_done   = lookup_done_q;
  assign lookup_found  = lookup_found_q;
  assign lookup_number = check_number_q;

  // VERDICT
  // Each entry judges a verdict on its own count and retry, and the table's
  // outcome is the OR over the entries.
  logic                     verdict_fire;
  logic [REORDER_DEPTH-1:0] entry_verdict_retry;
  logic [REORDER_DEPTH-1:0] entry_verdict_bad;
  logic                     verdict_retry;
  logic                     verdict_bad;

  assign verdict_fire  = verdict_valid & table_running;
  assign verdict_retry = |entry_verdict_retry;
  assign verdict_bad   = |entry_verdict_bad;

  // TIMEOUT SCAN
  // Entries are swept one a cycle. The read takes two stages, one within each
  // group of eight and one across the groups. A sweep result is dropped when a
  // lookup or verdict touched the table in the meantime, and the next sweep
  // tries again.
  logic [INDEX_WIDTH-1:0] scan_index_q;
  logic                   quiet;
  logic [7:0]             scan_slot;
  logic [VIEW_WIDTH-1:0]  group_view [GROUP_COUNT];
  logic [VIEW_WIDTH-1:0]  sweep0_view_q [GROUP_COUNT];
  logic [INDEX_WIDTH-1:0] sweep0_index_q;
  logic                   sweep0_quiet_q;
  logic [VIEW_WIDTH-1:0]  sweep0_view;
  logic                   sweep1_quiet_q;
  logic [INDEX_WIDTH-1:0] sweep1_index_q;
  logic                   sweep1_waiting_q;
  logic [8:0]             sweep1_time_q;
  logic                   sweep1_retry_q;
  logic                   sweep1_overflow_q;
  logic [4:0]             sweep1_chunk_q;
  logic [2:0]             sweep1_tag_q;
  logic                   sweep2_expired_q;
  logic [INDEX_WIDTH-1:0] sweep2_index_q;
  logic                   sweep2_retry_q;
  logic                   sweep2_overflow_q;
  logic [4:0]             sweep2_chunk_q;
  logic [2:0]             sweep2_tag_q;
  logic [8:0]             sweep1_age;
  logic                   timeout_ready;
  logic                   timeout_fire;
  logic                   timeout_retry;
  logic                   timeout_bad;

  assign quiet      = table_running & ~lookup_valid & ~match_valid_q & ~verdict_valid;
  assign sweep1_age = now_q - sweep1_time_q;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      scan_slot[s] = scan_index_q[2:0] == 3'(s);
    end
    for (int g = 0; g < GROUP_COUNT; g++) begin
      group_view[g] = '0;
      for (int s = 0; s < 8; s++) begin
        group_view[g] = group_view[g] | (entry_view[g*8+s] & {VIEW_WIDTH{scan_slot[s]}});
      end
    end
    sweep0_view = '0;
    for (int g = 0; g < GROUP_COUNT; g++) begin
      if (sweep0_index_q[INDEX_WIDTH-1:3] == (INDEX_WIDTH-3)'(g)) begin
        sweep0_view = sweep0_view | sweep0_view_q[g];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_index_q     <= '0;
      sweep0_quiet_q   <= 1'b0;
      sweep1_quiet_q   <= 1'b0;
      sweep2_expired_q <= 1'b0;
    end else begin
      scan_index_q     <= (scan_index_q == INDEX_WIDTH'(REORDER_DEPTH - 1)) ? '0 : scan_index_q + 1'b1;
      sweep0_quiet_q   <= quiet;
      sweep1_quiet_q   <= sweep0_quiet_q & quiet;
      sweep2_expired_q <= sweep1_quiet_q & quiet & sweep1_waiting_q & (cfg_timeout != 8'd0)
                        & (sweep1_age > {1'b0, cfg_timeout});
    end
  end

  always_ff @(posedge clk) begin
    sweep0_view_q     <= group_view;
    sweep0_index_q    <= scan_index_q;
    sweep1_index_q    <= sweep0_index_q;
    {sweep1_waiting_q, sweep1_time_q, sweep1_retry_q, sweep1_overflow_q, sweep1_chunk_q, sweep1_tag_q} <= sweep0_view;
    sweep2_index_q    <= sweep1_index_q;
    sweep2_retry_q    <= sweep1_retry_q;
    sweep2_overflow_q <= sweep1_overflow_q;
    sweep2_chunk_q    <= sweep1_chunk_q;
    sweep2_tag_q      <= sweep1_tag_q;
  end

  assign timeout_ready = sweep2_expired_q & ~lookup_valid & ~match_valid_q & ~verdict_valid;
  assign timeout_fire  = timeout_ready & table_running;
  assign timeout_retry = ~sweep2_overflow_q & ~sweep2_retry_q;
  assign timeout_bad   = ~sweep2_overflow_q & sweep2_retry_q;

  // OVERFLOWS
  logic overflow_mark;

  assign lost_ack      = lost_pending & ~overflow_event;
  assign overflow_mark = overflow_event | lost_ack;

  // GROUP ENABLES
  // The broadcast enables meet the group's copy of the channel state once per
  // group, and the entries of the group take them with their own select bit.
  logic [GROUP_COUNT-1:0] group_alloc;
  logic [GROUP_COUNT-1:0] group_reissue;
  logic [GROUP_COUNT-1:0] group_match;
  logic [GROUP_COUNT-1:0] group_drop;
  logic [GROUP_COUNT-1:0] group_verdict;
  logic [GROUP_COUNT-1:0] group_timeout;
  logic [7:0]             check_slot;
  logic [7:0]             timeout_slot;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      check_slot[s]   = check_index_q[2:0] == 3'(s);
      timeout_slot[s] = sweep2_index_q[2:0] == 3'(s);
    end
    for (int g = 0; g < GROUP_COUNT; g++) begin
      group_alloc[g]   = group_running[g] & alloc_go;
      group_reissue[g] = group_running[g] & reissue_go;
      group_match[g]   = group_running[g] & match_valid_q & ~match_overflow_q;
      group_drop[g]    = group_running[g] & match_valid_q & match_overflow_q;
      group_verdict[g] = group_running[g] & verdict_valid
                       & (check_index_q[INDEX_WIDTH-1:3] == (INDEX_WIDTH-3)'(g));
      group_timeout[g] = group_running[g] & timeout_ready
                       & (sweep2_index_q[INDEX_WIDTH-1:3] == (INDEX_WIDTH-3)'(g));
    end
  end

  // ENTRIES
  for (genvar i = 0; i < REORDER_DEPTH; i++) begin : g_entry
    logic [1:0]  state_q;
    logic [2:0]  due_q;
    logic        offered_q;
    logic        retry_q;
    logic        reissue_q;
    logic        overflow_q;
    logic [16:0] number_q;
    logic [2:0]  tag_q;
    logic [8:0]  time_q;
    logic [1:0]  state_next;
    logic [2:0]  due_next;
    logic        due_full;
    logic        offered_next;
    logic        retry_next;
    logic        reissue_next;
    logic        overflow_next;
    logic        alloc_hit;
    logic        issue_hit;
    logic        match_hit;
    logic        overflow_hit;
    logic        verdict_hit;
    logic        verdict_counted;
    logic        verdict_retry_hit;
    logic        verdict_bad_hit;
    logic        timeout_hit;
    logic        reset_hit;
    logic        withdraw_hit;
    logic        mark_hit;
    logic        control_enable;
    logic        time_enable;
    logic        control_clk;
    logic        time_clk;
    logic        number_clk;

    assign alloc_hit         = group_alloc[i/8] & free_first_q[i];
    assign issue_hit         = group_reissue[i/8] & reissue_first_q[i];
    assign match_hit         = group_match[i/8] & match_q[i];
    assign overflow_hit      = group_drop[i/8] & match_q[i];
    assign verdict_hit       = group_verdict[i/8] & check_slot[i%8];
    assign timeout_hit       = group_timeout[i/8] & timeout_slot[i%8];
    assign reset_hit         = ~group_running[i/8] & (state_q != ENTRY_FREE);
    assign withdraw_hit      = reset_hit & offered_q & ~issue_taken;
    assign mark_hit          = overflow_mark & (state_q != ENTRY_FREE) & ~overflow_q;
    assign due_full          = due_q == DUE_FULL;
    assign verdict_counted   = verdict_hit & ~verdict_good & (due_q == 3'd0);
    assign verdict_retry_hit = verdict_counted & ~retry_q;
    assign verdict_bad_hit   = verdict_counted & retry_q;
    assign control_enable    = alloc_hit | issue_hit | match_hit | overflow_hit | verdict_hit
                             | timeout_hit | reset_hit | mark_hit | (offered_q & issue_taken);
    assign time_enable       = alloc_hit | issue_hit;

    // Clock gates
    vre_clock_gate u_control_gate (
      .clk         (clk),
      .enable      (control_enable),
      .test_enable (scan_en),
      .gated_clk   (control_clk)
    );

    vre_clock_gate u_time_gate (
      .clk         (clk),
      .enable      (time_enable),
      .test_enable (scan_en),
      .gated_clk   (time_clk)
    );

    vre_clock_gate u_number_gate (
      .clk         (clk),
      .enable      (alloc_hit),
      .test_enable (scan_en),
      .gated_clk   (number_clk)
    );

    // Next state
    // The returns due are kept through a channel reset, because a copy taken by
    // the PHY before it can still come back. Only a request that the reset
    // withdrew from the port before the PHY took it is no longer due. A count
    // that reaches DUE_FULL stays there until the entry ends, since a return may
    // still be due that it no longer counts: no failure of the chunk counts then,
    // and the entry ends on a good copy or at its timeouts.
    always_comb begin
      state_next    = state_q;
      due_next      = due_q;
      offered_next  = (offered_q & ~issue_taken) | alloc_hit | issue_hit;
      retry_next    = retry_q;
      reissue_next  = reissue_q;
      overflow_next = overflow_q | overflow_mark;
      if (reset_hit) begin
        state_next   = ENTRY_WAIT;
        offered_next = 1'b0;
        reissue_next = 1'b1;
        if (withdraw_hit & (due_q != 3'd0) & ~due_full) begin
          due_next = due_q - 3'd1;
        end
      end else if (alloc_hit) begin
        state_next    = ENTRY_WAIT;
        due_next      = 3'd1;
        retry_next    = 1'b0;
        reissue_next  = 1'b0;
        overflow_next = 1'b0;
      end else begin
        if (issue_hit & ~(match_hit | overflow_hit) & ~due_full) begin
          due_next = due_q + 3'd1;
        end else if (~issue_hit & (match_hit | overflow_hit) & (due_q != 3'd0) & ~due_full) begin
          due_next = due_q - 3'd1;
        end
        if (match_hit) begin
          state_next = ENTRY_CHECK;
        end else if (verdict_hit) begin
          state_next = (verdict_good | verdict_bad_hit) ? ENTRY_FREE : ENTRY_WAIT;
        end else if (timeout_hit) begin
          state_next = timeout_bad ? ENTRY_FREE : ENTRY_WAIT;
        end
        reissue_next = (reissue_q & ~issue_hit) | overflow_hit | verdict_retry_hit
                     | (timeout_hit & ~timeout_bad);
        retry_next   = retry_q | verdict_retry_hit | (timeout_hit & timeout_retry);
        if (issue_hit) begin
          overflow_next = 1'b0;
        end
      end
    end

    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        state_q    <= ENTRY_FREE;
        due_q      <= 3'd0;
        offered_q  <= 1'b0;
        retry_q    <= 1'b0;
        reissue_q  <= 1'b0;
        overflow_q <= 1'b0;
      end else begin
        state_q    <= state_next;
        due_q      <= due_next;
        offered_q  <= offered_next;
        retry_q    <= retry_next;
        reissue_q  <= reissue_next;
        overflow_q <= overflow_next;
      end
    end

    always_ff @(posedge time_clk) begin
      time_q <= now_q;
    end

    always_ff @(posedge number_clk) begin
      number_q <= {cmd_slot_q, cmd_chunk_q};
      tag_q    <= cmd_tag_q;
    end

    assign entry_free[i]          = state_q == ENTRY_FREE;
    assign entry_wait[i]          = state_q == ENTRY_WAIT;
    assign entry_reissue[i]       = reissue_q;
    assign entry_retry[i]         = retry_q;
    assign entry_overflow[i]      = overflow_q;
    assign entry_number[i]        = number_q;
    assign entry_tag[i]           = tag_q;
    assign entry_time[i]          = time_q;
    assign entry_verdict_retry[i] = verdict_retry_hit;
    assign entry_verdict_bad[i]   = verdict_bad_hit;
  end

  // REPORTS AND STATUS
  logic        rpt_valid_q;
  logic [2:0]  rpt_tag_q;
  logic [6:0]  rpt_chunk_q;
  logic        rpt_good_q;
  logic [9:0]  rpt_segment_q;
  logic [23:0] rpt_generation_q;
  logic        sts_retry_q;
  logic        sts_bad_q;
  logic        sts_stray_q;
  logic        sts_overflow_q;
  logic        idle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid_q      <= 1'b0;
      rpt_tag_q        <= 3'd0;
      rpt_chunk_q      <= 7'd0;
      rpt_good_q       <= 1'b0;
      rpt_segment_q    <= 10'd0;
      rpt_generation_q <= 24'd0;
      sts_retry_q      <= 1'b0;
      sts_bad_q        <= 1'b0;
      sts_stray_q      <= 1'b0;
      sts_overflow_q   <= 1'b0;
      idle_q           <= 1'b0;
    end else begin
      rpt_valid_q <= (verdict_fire & (verdict_good | verdict_bad)) | (timeout_fire & timeout_bad);
      if (verdict_fire) begin
        rpt_tag_q        <= check_tag_q;
        rpt_chunk_q      <= {check_number_q[4:0], cfg_channel};
        rpt_good_q       <= verdict_good;
        rpt_segment_q    <= verdict_segment;
        rpt_generation_q <= verdict_generation;
      end else if (timeout_fire) begin
        rpt_tag_q   <= sweep2_tag_q;
        rpt_chunk_q <= {sweep2_chunk_q, cfg_channel};
        rpt_good_q  <= 1'b0;
      end
      sts_retry_q    <= (verdict_fire & verdict_retry) | (timeout_fire & timeout_retry);
      sts_bad_q      <= (verdict_fire & verdict_bad) | (timeout_fire & timeout_bad);
      sts_stray_q    <= stray_event & drained_q;
      sts_overflow_q <= overflow_mark & drained_q;
      idle_q         <= ~cmd_pending_q & (&entry_free);
    end
  end

  assign rpt_valid      = rpt_valid_q;
  assign rpt_tag        = rpt_tag_q;
  assign rpt_chunk      = rpt_chunk_q;
  assign rpt_good       = rpt_good_q;
  assign rpt_segment    = rpt_segment_q;
  assign rpt_generation = rpt_generation_q;
  assign sts_retry      = sts_retry_q;
  assign sts_bad        = sts_bad_q;
  assign sts_stray      = sts_stray_q;
  assign sts_overflow   = sts_overflow_q;
  assign idle           = idle_q;

endmodule
