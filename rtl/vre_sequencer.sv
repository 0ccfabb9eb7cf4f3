// Restore sequencer: parameters, slot walk, channel commands and the end of a restore.
module vre_sequencer (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // PARAMETERS FROM THE REGISTER BLOCK
  input  logic                  start_request,
  input  logic [22:0]           vault_base,        // [31:9]
  input  logic [22:0]           frame_base,
  input  logic [22:0]           dir_base,
  input  logic [11:0]           first_slot,
  input  logic [11:0]           last_slot,
  input  logic [23:0]           gen_limit,
  input  logic [7:0]            timeout,

  // CAPTURED PARAMETERS
  output logic [31:0]           cfg_vault_base,
  output logic [23:0]           cfg_gen_limit,
  output logic [7:0]            cfg_timeout,
  output logic [22:0]           restore_frame_base,
  output logic [22:0]           restore_dir_base,

  // STATUS
  output logic                  busy,
  output logic                  done,
  output logic                  error,
  input  logic                  write_error,
  output logic                  counter_clear,

  // DIRECTORY
  output logic                  clear_start,
  input  logic                  clear_busy,
  output logic                  flush_start,
  input  logic                  flush_busy,
  input  logic                  directory_idle,

  // IMAGE TRACKER
  input  logic [5:0]            entry_free,
  input  logic                  tracker_empty,
  output logic                  alloc_valid,
  output logic [2:0]            alloc_tag,
  output logic [11:0]           alloc_slot,

  // CHANNELS
  output logic [3:0]            cmd_valid,
  input  logic [3:0]            cmd_ready,
  output logic [11:0]           cmd_slot,
  output logic [2:0]            cmd_tag,
  input  logic [3:0]            sts_idle,
  input  logic [3:0]            sts_retry,
  input  logic [3:0]            sts_bad,
  input  logic [3:0]            sts_stray,
  input  logic [3:0]            sts_overflow,
  output logic [3:0][3:0][15:0] channel_counters,  // [channel][retry, bad, stray, overflow]

  // WRITE PATH
  input  logic                  arbiter_idle,
  input  logic                  write_idle
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CLEAR,
    STATE_WALK,
    STATE_DRAIN,
    STATE_FLUSH,
    STATE_FINISH
  } state_t;

  state_t      state_q;
  logic        start_seen_q;
  logic        start_edge;
  logic [11:0] slot_q;
  logic [11:0] last_slot_q;
  logic        slot_open_q;
  logic [3:0]  pending_q;
  logic [3:0]  sent_q;
  logic [3:0][2:0] holdoff_q;
  logic        commands_done;
  logic [1:0]  stable_q;
  logic        quiet;
  logic        empty_walk;

  logic [3:0]  cmd_ready_q;
  logic [3:0]  sts_idle_q;
  logic [3:0]  sts_retry_q;
  logic [3:0]  sts_bad_q;
  logic [3:0]  sts_stray_q;
  logic [3:0]  sts_overflow_q;

  // PARTITION INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ready_q    <= '0;
      sts_idle_q     <= '0;
      sts_retry_q    <= '0;
      sts_bad_q      <= '0;
      sts_stray_q    <= '0;
      sts_overflow_q <= '0;
    end else begin
      cmd_ready_q    <= cmd_ready;
      sts_idle_q     <= sts_idle;
      sts_retry_q    <= sts_retry;
      sts_bad_q      <= sts_bad;
      sts_stray_q    <= sts_stray;
      sts_overflow_q <= sts_overflow;
    end
  end

  // START
  // A cfg_clk write pulse lasts two core cycles, so START is taken on its
  // rising edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen_q <= 1'b0;
    end else begin
      start_seen_q <= start_request;
    end
  end

  assign start_edge = start_request && !start_seen_q;
  // The walk is decided on the slots captured at START, since FIRST_SLOT and
  // LAST_SLOT can be written during the clear for the next restore.
  assign empty_walk = last_slot_q < slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_vault_base     <= '0;
      cfg_gen_limit      <= '0;
      cfg_timeout        <= '0;
      restore_frame_base <= '0;
      restore_dir_base   <= '0;
      last_slot_q        <= '0;
    end else if (state_q == STATE_IDLE && start_edge) begin
      cfg_vault_base     <= {vault_base, 9'd0};
      cfg_gen_limit      <= gen_limit;
      cfg_timeout        <= timeout;
      restore_frame_base <= frame_base;
      restore_dir_base   <= dir_base;
      last_slot_q        <= last_slot;
    end
  end

  // RESTORE SEQUENCE
  // The end of the walk is taken only after every unit has been quiet for
  // four cycles, which covers the register stages between them.
  assign quiet = tracker_empty && directory_idle && arbiter_idle && (&sts_idle_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= STATE_IDLE;
      busy          <= 1'b0;
      done          <= 1'b0;
      counter_clear <= 1'b0;
      clear_start   <= 1'b0;
      flush_start   <= 1'b0;
      slot_q        <= '0;
      stable_q      <= '0;
    end else begin
      counter_clear <= 1'b0;
      clear_start   <= 1'b0;
      flush_start   <= 1'b0;
      case (state_q)
        STATE_IDLE: begin
          if (start_edge) begin
            state_q       <= STATE_CLEAR;
            busy          <= 1'b1;
            done          <= 1'b0;
            counter_clear <= 1'b1;
            clear_start   <= 1'b1;
            slot_q        <= first_slot;
          end
        end
        STATE_CLEAR: begin
          stable_q <= '0;
          if (!clear_start && !clear_busy) begin
            state_q <= empty_walk ? STATE_DRAIN : STATE_WALK;
          end
        end
        STATE_WALK: begin
          if (slot_open_q && commands_done) begin
            if (slot_q == last_slot_q) begin
              state_q <= STATE_DRAIN;
            end else begin
              slot_q <= slot_q + 12'd1;
            end
          end
        end
        STATE_DRAIN: begin
          if (!quiet) begin
            stable_q <= '0;
          end else if (stable_q != 2'd3) begin
            stable_q <= stable_q + 2'd1;
          end else begin
            state_q     <= STATE_FLUSH;
            flush_start <= 1'b1;
            stable_q    <= '0;
          end
        end
        STATE_FLUSH: begin
          if (!flush_start && !flush_busy) begin
            state_q <= STATE_FINISH;
          end
        end
        STATE_FINISH: begin
          if (!(arbiter_idle && write_idle)) begin
            stable_q <= '0;
          end else if (stable_q != 2'd3) begin
            stable_q <= stable_q + 2'd1;
          end else begin
            state_q  <= STATE_IDLE;
            busy     <= 1'b0;
            done     <= 1'b1;
            stable_q <= '0;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  assign error = write_error;

  // SLOT ALLOCATION
  logic [2:0] free_tag;
  logic       allocate;

  assign allocate = state_q == STATE_WALK && !slot_open_q && (|entry_free);

  always_comb begin
    free_tag = '0;
    for (int e = 5; e >= 0; e--) begin
      if (entry_free[e]) begin
        free_tag = 3'(e);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_open_q <= 1'b0;
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= allocate;
      if (allocate) begin
        slot_open_q <= 1'b1;
      end else if (commands_done) begin
        slot_open_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!slot_open_q) begin
      alloc_tag  <= free_tag;
      alloc_slot <= slot_q;
    end
  end

  assign cmd_slot = alloc_slot;
  assign cmd_tag  = alloc_tag;

  // CHANNEL COMMANDS
  // A command is a one-cycle pulse, sent while the registered cmd_ready is
  // high. The cmd_ready registered at the pulse's edge tells whether the
  // channel took it, and a missed pulse is sent again. After a pulse the
  // channel is left alone for four cycles so that cmd_ready has answered it.

  assign commands_done = pending_q == 4'd0 && cmd_valid == 4'd0 && sent_q == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
      cmd_valid <= '0;
      sent_q    <= '0;
      holdoff_q <= '0;
    end else begin
      sent_q <= cmd_valid;
      for (int n = 0; n < 4; n++) begin
        cmd_valid[n] <= 1'b0;
        if (holdoff_q[n] != 3'd0) begin
          holdoff_q[n] <= holdoff_q[n] - 3'd1;
        end
        if (allocate || (sent_q[n] && !cmd_ready_q[n])) begin
          pending_q[n] <= 1'b1;
        end else if (pending_q[n] && cmd_ready_q[n] && holdoff_q[n] == 3'd0) begin
          pending_q[n] <= 1'b0;
          cmd_valid[n] <= 1'b1;
          holdoff_q[n] <= 3'd4;
        end
      end
    end
  end

  // CHANNEL COUNTERS
  logic [3:0][3:0] channel_events;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      channel_events[n] = {sts_overflow_q[n], sts_stray_q[n], sts_bad_q[n], sts_retry_q[n]};
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_channel
    for (genvar k = 0; k < 4; k++) begin : g_counter
      logic        counter_clock;
      logic [15:0] count_q;

      vre_clock_gate u_gate (
        .clk         (clk),
        .enable      (counter_clear || (channel_events[n][k] && count_q != 16'hFFFF) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (counter_clock)
      );

      always_ff @(posedge counter_clock or negedge rst_n) begin
        if (!rst_n) begin
          count_q <= '0;
        end else if (counter_clear) begin
          count_q <= '0;
        end else begin
          count_q <= count_q + 16'd1;
        end
      end

      assign channel_counters[n][k] = count_q;
    end
  end

endmodule
