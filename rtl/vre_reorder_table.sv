// Reorder table of one flash channel: chunks in flight, returns, retries and reports.
module vre_reorder_table #(
  parameter int REORDER_DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ch_running,
  input  logic [1:0]  cfg_channel,
  input  logic [7:0]  cfg_timeout,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [11:0] cmd_slot,
  input  logic [2:0]  cmd_tag,

  input  logic        hold,
  input  logic        issue_ready,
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

  // Lowest set bit as {found, index}, in groups of eight to keep the depth down.
  function automatic logic [INDEX_WIDTH:0] lowest_set(input logic [PADDED-1:0] vector);
    logic [GROUP_COUNT-1:0] group_any;
    logic [GROUP_COUNT-1:0] group_first;
    logic [2:0]             local_index [GROUP_COUNT];
    logic [7:0]             group_bits;
    /* verilator lint_off UNUSEDSIGNAL */ logic [7:0]             bit_first; /* verilator lint_on UNUSEDSIGNAL */ // bit 0 encodes as zero
    logic                   seen;
    logic [INDEX_WIDTH-1:0] index;
    for (int g = 0; g < GROUP_COUNT; g++) begin
      group_bits = vector[g*8 +: 8];
      group_any[g] = |group_bits;
      seen = 1'b0;
      for (int b = 0; b < 8; b++) begin
        bit_first[b] = group_bits[b] & ~seen;
        seen = seen | group_bits[b];
      end
      local_index[g] = {|bit_first[7:4], |{bit_first[7:6], bit_first[3:2]}, |{bit_first[7], bit_first[5], bit_first[3], bit_first[1]}};
    end
    seen = 1'b0;
    for (int g = 0; g < GROUP_COUNT; g++) begin
      group_first[g] = group_any[g] & ~seen;
      seen = seen | group_any[g];
    end
    index = '0;
    for (int g = 0; g < GROUP_COUNT; g++) begin
      if (group_first[g]) begin
        index = index | INDEX_WIDTH'(g * 8 + int'(local_index[g]));
      end
    end
    return {|group_any, index};
  endfunction

  // ENTRY VIEW
  logic [REORDER_DEPTH-1:0] entry_free;
  logic [REORDER_DEPTH-1:0] entry_wait;
  logic [REORDER_DEPTH-1:0] entry_reissue;
  logic [REORDER_DEPTH-1:0] entry_retry;
  logic [REORDER_DEPTH-1:0] entry_overflow;
  logic [1:0]               entry_due [REORDER_DEPTH];
  logic [16:0]              entry_number [REORDER_DEPTH];
  logic [2:0]               entry_tag [REORDER_DEPTH];
  logic [7:0]               entry_time [REORDER_DEPTH];

  // TICKS
  logic [9:0] prescale_q;
  logic [7:0] now_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale_q <= 10'd0;
      now_q      <= 8'd0;
    end else begin
      prescale_q <= prescale_q + 10'd1;
      if (&prescale_q) begin
        now_q <= now_q + 8'd1;
      end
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
      cmd_ready_q   <= ch_running & ~cmd_pending_next;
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
  // Issues go at most every other cycle so that both encoders see the last one.
  logic [INDEX_WIDTH:0]   reissue_search;
  logic [INDEX_WIDTH:0]   free_search;
  logic                   reissue_found_q;
  logic [INDEX_WIDTH-1:0] reissue_index_q;
  logic                   free_found_q;
  logic [INDEX_WIDTH-1:0] free_index_q;
  logic                   cooldown_q;
  logic                   issue_open;
  logic                   reissue_fire;

  assign reissue_search = lowest_set(PADDED'(entry_reissue & entry_wait));
  assign free_search    = lowest_set(PADDED'(entry_free));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reissue_found_q <= 1'b0;
      reissue_index_q <= '0;
      free_found_q    <= 1'b0;
      free_index_q    <= '0;
      cooldown_q      <= 1'b0;
    end else begin
      reissue_found_q <= reissue_search[INDEX_WIDTH];
      reissue_index_q <= reissue_search[INDEX_WIDTH-1:0];
      free_found_q    <= free_search[INDEX_WIDTH];
      free_index_q    <= free_search[INDEX_WIDTH-1:0];
      cooldown_q      <= issue_valid;
    end
  end

  assign issue_open   = ch_running & ~hold & issue_ready & ~cooldown_q;
  assign reissue_fire = issue_open & reissue_found_q;
  assign alloc_fire   = issue_open & ~reissue_found_q & cmd_pending_q & free_found_q;
  assign issue_valid  = reissue_fire | alloc_fire;
  assign issue_number = reissue_fire ? entry_number[reissue_index_q] : {cmd_slot_q, cmd_chunk_q};

  // STAMP MATCH
  logic [REORDER_DEPTH-1:0] match_q;
  logic                     match_valid_q;
  logic                     match_overflow_q;
  logic                     match_apply;
  logic                     lookup_done_q;
  logic                     lookup_found_q;
  logic [INDEX_WIDTH-1:0]   check_index_q;
  logic [16:0]              check_number_q;
  logic [2:0]               check_tag_q;
  logic [INDEX_WIDTH-1:0]   match_index;
  logic [16:0]              match_number;
  logic [2:0]               match_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_q          <= '0;
      match_valid_q    <= 1'b0;
      match_overflow_q <= 1'b0;
    end else begin
      for (int i = 0; i < REORDER_DEPTH; i++) begin
        match_q[i] <= lookup_valid & entry_wait[i] & (entry_number[i][15:0] == lookup_stamp);
      end
      match_valid_q    <= lookup_valid & ch_running;
      match_overflow_q <= lookup_overflow;
    end
  end

  assign match_apply = match_valid_q & ch_running;

  always_comb begin
    match_index  = '0;
    match_number = '0;
    match_tag    = '0;
    for (int i = 0; i < REORDER_DEPTH; i++) begin
      match_index  = match_index | (match_q[i] ? INDEX_WIDTH'(i) : '0);
      match_number = match_number | (entry_number[i] & {17{match_q[i]}});
      match_tag    = match_tag | (entry_tag[i] & {3{match_q[i]}});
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
      lookup_done_q  <= match_apply;
      lookup_found_q <= |match_q;
      if (match_apply & ~match_overflow_q) begin
        check_index_q  <= match_index;
        check_number_q <= match_number;
        check_tag_q    <= match_tag;
      end
    end
  end

  assign lookup_done   = lookup_done_q;
  assign lookup_found  = lookup_found_q;
  assign lookup_number = check_number_q;

  // VERDICT
  logic verdict_fire;
  logic verdict_counted;
  logic verdict_retry;
  logic verdict_bad;

  assign verdict_fire    = verdict_valid & ch_running;
  assign verdict_counted = ~verdict_good & (entry_due[check_index_q] == 2'd0);
  assign verdict_retry   = verdict_counted & ~entry_retry[check_index_q];
  assign verdict_bad     = verdict_counted & entry_retry[check_index_q];

  // TIMEOUT SCAN
  // Entries are swept one a cycle. A sweep result is dropped when a lookup or verdict
  // touched the table in the meantime, and the next sweep tries again.
  logic [INDEX_WIDTH-1:0] scan_index_q;
  logic                   quiet;
  logic                   sweep1_quiet_q;
  logic [INDEX_WIDTH-1:0] sweep1_index_q;
  logic                   sweep1_waiting_q;
  logic [7:0]             sweep1_time_q;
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
  logic [7:0]             sweep1_age;
  logic                   timeout_fire;
  logic                   timeout_retry;
  logic                   timeout_bad;

  assign quiet      = ch_running & ~lookup_valid & ~match_valid_q & ~verdict_valid;
  assign sweep1_age = now_q - sweep1_time_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_index_q     <= '0;
      sweep1_quiet_q   <= 1'b0;
      sweep2_expired_q <= 1'b0;
    end else begin
      scan_index_q     <= (scan_index_q == INDEX_WIDTH'(REORDER_DEPTH - 1)) ? '0 : scan_index_q + 1'b1;
      sweep1_quiet_q   <= quiet;
      sweep2_expired_q <= sweep1_quiet_q & quiet & sweep1_waiting_q & (cfg_timeout != 8'd0)
                        & (sweep1_age >= cfg_timeout);
    end
  end

  always_ff @(posedge clk) begin
    sweep1_index_q    <= scan_index_q;
    sweep1_waiting_q  <= entry_wait[scan_index_q] & ~entry_reissue[scan_index_q];
    sweep1_time_q     <= entry_time[scan_index_q];
    sweep1_retry_q    <= entry_retry[scan_index_q];
    sweep1_overflow_q <= entry_overflow[scan_index_q];
    sweep1_chunk_q    <= entry_number[scan_index_q][4:0];
    sweep1_tag_q      <= entry_tag[scan_index_q];
    sweep2_index_q    <= sweep1_index_q;
    sweep2_retry_q    <= sweep1_retry_q;
    sweep2_overflow_q <= sweep1_overflow_q;
    sweep2_chunk_q    <= sweep1_chunk_q;
    sweep2_tag_q      <= sweep1_tag_q;
  end

  assign timeout_fire  = sweep2_expired_q & quiet;
  assign timeout_retry = ~sweep2_overflow_q & ~sweep2_retry_q;
  assign timeout_bad   = ~sweep2_overflow_q & sweep2_retry_q;

  // OVERFLOWS
  logic overflow_mark;

  assign lost_ack      = lost_pending & ~overflow_event;
  assign overflow_mark = overflow_event | lost_ack;

  // ENTRIES
  for (genvar i = 0; i < REORDER_DEPTH; i++) begin : g_entry
    logic [1:0]  state_q;
    logic [1:0]  due_q;
    logic        retry_q;
    logic        reissue_q;
    logic        overflow_q;
    logic [16:0] number_q;
    logic [2:0]  tag_q;
    logic [7:0]  time_q;
    logic [1:0]  state_next;
    logic [1:0]  due_next;
    logic        retry_next;
    logic        reissue_next;
    logic        overflow_next;
    logic        alloc_hit;
    logic        issue_hit;
    logic        match_hit;
    logic        overflow_hit;
    logic        verdict_hit;
    logic        timeout_hit;
    logic        reset_hit;
    logic        mark_hit;
    logic        control_enable;
    logic        time_enable;
    logic        control_clk;
    logic        time_clk;
    logic        number_clk;

    assign alloc_hit      = alloc_fire & (free_index_q == INDEX_WIDTH'(i));
    assign issue_hit      = reissue_fire & (reissue_index_q == INDEX_WIDTH'(i));
    assign match_hit      = match_apply & ~match_overflow_q & match_q[i];
    assign overflow_hit   = match_apply & match_overflow_q & match_q[i];
    assign verdict_hit    = verdict_fire & (check_index_q == INDEX_WIDTH'(i));
    assign timeout_hit    = timeout_fire & (sweep2_index_q == INDEX_WIDTH'(i));
    assign reset_hit      = ~ch_running & (state_q != ENTRY_FREE);
    assign mark_hit       = overflow_mark & (state_q != ENTRY_FREE) & ~overflow_q;
    assign control_enable = alloc_hit | issue_hit | match_hit | overflow_hit | verdict_hit
                          | timeout_hit | reset_hit | mark_hit;
    assign time_enable    = alloc_hit | issue_hit;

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
    always_comb begin
      state_next    = state_q;
      due_next      = due_q;
      retry_next    = retry_q;
      reissue_next  = reissue_q;
      overflow_next = overflow_q | overflow_mark;
      if (reset_hit) begin
        state_next   = ENTRY_WAIT;
        due_next     = 2'd0;
        reissue_next = 1'b1;
      end else if (alloc_hit) begin
        state_next    = ENTRY_WAIT;
        due_next      = 2'd1;
        retry_next    = 1'b0;
        reissue_next  = 1'b0;
        overflow_next = 1'b0;
      end else begin
        if (issue_hit & ~(match_hit | overflow_hit) & (due_q != 2'd3)) begin
          due_next = due_q + 2'd1;
        end else if (~issue_hit & (match_hit | overflow_hit) & (due_q != 2'd0)) begin
          due_next = due_q - 2'd1;
        end
        if (match_hit) begin
          state_next = ENTRY_CHECK;
        end else if (verdict_hit) begin
          state_next = (verdict_good | verdict_bad) ? ENTRY_FREE : ENTRY_WAIT;
        end else if (timeout_hit) begin
          state_next = timeout_bad ? ENTRY_FREE : ENTRY_WAIT;
        end
        reissue_next = (reissue_q & ~issue_hit) | overflow_hit | (verdict_hit & verdict_retry)
                     | (timeout_hit & ~timeout_bad);
        retry_next   = retry_q | (verdict_hit & verdict_retry) | (timeout_hit & timeout_retry);
        if (issue_hit) begin
          overflow_next = 1'b0;
        end
      end
    end

    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        state_q    <= ENTRY_FREE;
        due_q      <= 2'd0;
        retry_q    <= 1'b0;
        reissue_q  <= 1'b0;
        overflow_q <= 1'b0;
      end else begin
        state_q    <= state_next;
        due_q      <= due_next;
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

    assign entry_free[i]     = state_q == ENTRY_FREE;
    assign entry_wait[i]     = state_q == ENTRY_WAIT;
    assign entry_reissue[i]  = reissue_q;
    assign entry_retry[i]    = retry_q;
    assign entry_overflow[i] = overflow_q;
    assign entry_due[i]      = due_q;
    assign entry_number[i]   = number_q;
    assign entry_tag[i]      = tag_q;
    assign entry_time[i]     = time_q;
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
      sts_stray_q    <= stray_event;
      sts_overflow_q <= overflow_mark;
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
