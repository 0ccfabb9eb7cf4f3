// Chunk check: elastic buffer reads, CRC, header checks and the verdict.
module vre_chunk_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ch_running,
  input  logic [1:0]  cfg_channel,
  input  logic [23:0] cfg_gen_limit,
  input  logic [7:0]  cfg_timeout,
  input  logic        tick,

  input  logic        word_available,
  input  logic [31:0] read_data,
  output logic        read_enable,
  output logic        read_window,
  input  logic        entry_valid,
  input  logic [15:0] entry_stamp,
  input  logic        entry_header_ok,
  input  logic        entry_short,
  input  logic        entry_long,
  input  logic        entry_overflow,
  input  logic [7:0]  entry_words,
  input  logic        boundary_nearly_full,
  output logic        entry_pop,

  input  logic        slot_available,
  input  logic [1:0]  row_queue_count,
  output logic        chunk_start,
  output logic        row_valid,
  output logic [5:0]  row_index,
  output logic [63:0] row_data,
  output logic        chunk_done,
  output logic        chunk_good,
  output logic [16:0] chunk_number,

  output logic        lookup_valid,
  output logic        lookup_overflow,
  output logic [15:0] lookup_stamp,
  input  logic        lookup_done,
  input  logic        lookup_found,
  input  logic [16:0] lookup_number,

  output logic        verdict_valid,
  output logic        verdict_good,
  output logic [9:0]  verdict_segment,
  output logic [23:0] verdict_generation,
  output logic        stray_event,
  output logic        overflow_event,
  output logic        return_active
);

  // Register value left by a good chunk, the complement of 0x2144DF1C.
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  typedef enum logic [1:0] {
    CHECK_IDLE,
    CHECK_READ,
    CHECK_FINISH,
    CHECK_LOOKUP
  } check_state_t;

  check_state_t state_q;
  logic [7:0]   issued_q;
  logic [7:0]   received_q;
  logic         read_stage1_q;
  logic         read_stage2_q;
  logic [31:0]  even_word_q;
  logic [31:0]  crc_q;
  logic [31:0]  crc_next;
  logic [9:0]   segment_q;
  logic [6:0]   chunk_index_q;
  logic [23:0]  generation_q;
  logic [15:0]  stamp_q;
  logic         generation_ok_q;
  logic         index_ok_q;
  logic         lookup_valid_q;
  logic         lookup_overflow_q;
  logic         lookup_pending_q;
  logic         found_q;
  logic [16:0]  number_q;
  logic         verdict_valid_q;
  logic         verdict_good_q;
  logic         stray_q;
  logic         overflow_q;
  logic         done_q;
  logic         discard_q;
  logic [8:0]   wait_ticks_q;                // ticks without a word of the open chunk
  logic         expired_q;
  logic         abandon_q;                   // judged early, the rest is read and dropped
  logic         active_q;

  logic         no_data_chunk;
  logic         starting;
  logic         discarding;
  logic [7:0]   word_limit;
  logic [2:0]   words_pending;
  logic         space_ok;
  logic         words_done;
  logic         header_ok;
  logic         chunk_is_stray;
  logic         chunk_passes;
  logic         word_seen;

  // READ ISSUE
  // Words in flight, a held even word and queued rows must fit the two-row staging queue.
  assign words_pending = {row_queue_count, 1'b0}
                       + {2'b00, received_q[0]}
                       + {2'b00, read_stage1_q}
                       + {2'b00, read_stage2_q};
  assign space_ok      = (words_pending <= 3'd3) & ~row_queue_count[1];
  assign word_limit    = entry_valid ? entry_words : 8'd128;
  assign read_enable   = (state_q == CHECK_READ) & word_available & (issued_q < word_limit) & space_ok;
  assign read_window   = state_q == CHECK_READ;

  // CHUNK START
  assign no_data_chunk = entry_valid & (entry_words == 8'd0);
  assign starting      = (state_q == CHECK_IDLE) & ch_running & ~no_data_chunk & word_available & slot_available;
  assign chunk_start   = starting;

  // CHUNK DISCARD
  // A chunk that waits for a staging slot blocks the boundary FIFO behind it. Before the
  // FIFO fills and a later return is lost whole, the waiting chunk is read out unstaged
  // and dropped for overflow, so that its header still re-issues it.
  assign discarding = (state_q == CHECK_IDLE) & ch_running & entry_valid & ~no_data_chunk
                    & ~slot_available & boundary_nearly_full;

  // WORD WATCHDOG
  // A return that stops before its 256th beat with no later start would hold the check, and
  // the entry in it, for good. After more than TIMEOUT ticks without a word the chunk is
  // judged as a framing failure, and its remaining words are read and dropped when they come.
  assign word_seen = word_available | read_stage1_q | read_stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_ticks_q <= 9'd0;
      expired_q    <= 1'b0;
    end else begin
      if (!ch_running || (state_q != CHECK_READ) || word_seen) begin
        wait_ticks_q <= 9'd0;
      end else if (tick && !(&wait_ticks_q)) begin
        wait_ticks_q <= wait_ticks_q + 9'd1;
      end
      expired_q <= (cfg_timeout != 8'd0) & (wait_ticks_q > {1'b0, cfg_timeout});
    end
  end

  // PHY ACTIVITY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else begin
      active_q <= word_available | entry_valid;
    end
  end

  // CRC
  vre_crc32 u_crc32 (
    .crc_in  (crc_q),
    .data_in (read_data),
    .crc_out (crc_next)
  );

  // FINISH CONDITIONS
  assign words_done     = entry_valid & (issued_q >= entry_words) & ~read_stage1_q & ~read_stage2_q;
  assign header_ok      = received_q >= 8'd2;
  assign chunk_is_stray = ~header_ok | ~found_q;
  assign chunk_passes   = ~chunk_is_stray & ~entry_short & ~entry_long & (received_q == 8'd128)
                        & index_ok_q & generation_ok_q & (crc_q == CRC_RESIDUE);

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q           <= CHECK_IDLE;
      issued_q          <= 8'd0;
      received_q        <= 8'd0;
      read_stage1_q     <= 1'b0;
      read_stage2_q     <= 1'b0;
      lookup_valid_q    <= 1'b0;
      lookup_overflow_q <= 1'b0;
      lookup_pending_q  <= 1'b0;
      found_q           <= 1'b0;
      verdict_valid_q   <= 1'b0;
      verdict_good_q    <= 1'b0;
      stray_q           <= 1'b0;
      overflow_q        <= 1'b0;
      done_q            <= 1'b0;
      discard_q         <= 1'b0;
      abandon_q         <= 1'b0;
    end else if (!ch_running) begin
      state_q           <= CHECK_IDLE;
      issued_q          <= 8'd0;
      received_q        <= 8'd0;
      read_stage1_q     <= 1'b0;
      read_stage2_q     <= 1'b0;
      lookup_valid_q    <= 1'b0;
      lookup_overflow_q <= 1'b0;
      lookup_pending_q  <= 1'b0;
      found_q           <= 1'b0;
      verdict_valid_q   <= 1'b0;
      verdict_good_q    <= 1'b0;
      stray_q           <= 1'b0;
      overflow_q        <= 1'b0;
      done_q            <= 1'b0;
      discard_q         <= 1'b0;
      abandon_q         <= 1'b0;
    end else begin
      read_stage1_q    <= read_enable;
      read_stage2_q    <= read_stage1_q;
      lookup_valid_q   <= 1'b0;
      lookup_pending_q <= (lookup_pending_q | lookup_valid_q) & ~lookup_done;
      verdict_valid_q  <= 1'b0;
      verdict_good_q   <= 1'b0;
      stray_q          <= 1'b0;
      overflow_q       <= 1'b0;
      done_q           <= 1'b0;

      if (lookup_done) begin
        found_q <= lookup_found;
      end

      case (state_q)
        CHECK_IDLE: begin
          if (no_data_chunk) begin
            overflow_q <= entry_overflow;
            stray_q    <= ~entry_overflow;
            if (entry_overflow & entry_header_ok) begin
              lookup_valid_q    <= 1'b1;
              lookup_overflow_q <= 1'b1;
              state_q           <= CHECK_LOOKUP;
            end
          end else if (starting) begin
            issued_q          <= 8'd0;
            received_q        <= 8'd0;
            found_q           <= 1'b0;
            lookup_overflow_q <= 1'b0;
            state_q           <= CHECK_READ;
          end else if (discarding) begin
            issued_q          <= 8'd0;
            received_q        <= 8'd0;
            found_q           <= 1'b0;
            lookup_overflow_q <= 1'b1;
            discard_q         <= 1'b1;
            state_q           <= CHECK_READ;
          end
        end

        CHECK_READ: begin
          if (read_enable) begin
            issued_q <= issued_q + 8'd1;
          end
          if (read_stage2_q) begin
            received_q <= received_q + 8'd1;
            if ((received_q == 8'd1) & ~abandon_q) begin
              lookup_valid_q <= 1'b1;
            end
          end
          if (expired_q & ~abandon_q & ~discard_q & ~lookup_valid_q & ~lookup_pending_q) begin
            verdict_valid_q <= ~chunk_is_stray;
            stray_q         <= chunk_is_stray;
            done_q          <= 1'b1;
            abandon_q       <= 1'b1;
          end
          if (words_done & ~lookup_valid_q & ~lookup_pending_q & (row_queue_count == 2'd0)) begin
            state_q <= CHECK_FINISH;
          end
        end

        CHECK_FINISH: begin
          verdict_valid_q <= ~chunk_is_stray & ~discard_q & ~abandon_q;
          verdict_good_q  <= chunk_passes & ~discard_q & ~abandon_q;
          stray_q         <= chunk_is_stray & ~discard_q & ~abandon_q;
          overflow_q      <= discard_q;
          done_q          <= ~discard_q & ~abandon_q;
          discard_q       <= 1'b0;
          abandon_q       <= 1'b0;
          state_q         <= CHECK_IDLE;
        end

        CHECK_LOOKUP: begin
          if (lookup_done) begin
            state_q <= CHECK_IDLE;
          end
        end

        default: begin
          state_q <= CHECK_IDLE;
        end
      endcase
    end
  end

  assign entry_pop = ch_running & (((state_q == CHECK_IDLE) & no_data_chunk) | (state_q == CHECK_FINISH));

  // WORD DATA
  // The CRC register is preset while no word of the chunk has arrived, which keeps
  // the start value out of the CRC logic. The first word comes two cycles after the
  // chunk starts at the earliest.
  always_ff @(posedge clk) begin
    if (~read_stage2_q & (received_q == 8'd0)) begin
      crc_q <= 32'hFFFF_FFFF;
    end
    if (read_stage2_q) begin
      crc_q <= crc_next;
      if (~received_q[0]) begin
        even_word_q <= read_data;
      end
      if (received_q == 8'd0) begin
        segment_q          <= read_data[9:0];
        chunk_index_q      <= read_data[16:10];
        generation_q[14:0] <= read_data[31:17];
      end
      if (received_q == 8'd1) begin
        generation_q[23:15] <= read_data[8:0];
        stamp_q             <= read_data[24:9];
      end
    end else if ((state_q == CHECK_IDLE) & no_data_chunk) begin
      stamp_q <= entry_stamp;
    end
    if (lookup_done) begin
      number_q <= lookup_number;
    end
    generation_ok_q <= (generation_q != 24'd0) & (generation_q <= cfg_gen_limit);
    index_ok_q      <= chunk_index_q == {stamp_q[4:0], cfg_channel};
  end

  // STAGING ROWS
  assign row_valid = (state_q == CHECK_READ) & read_stage2_q & received_q[0] & ~discard_q & ~abandon_q;
  assign row_index = received_q[6:1];
  assign row_data  = {read_data, even_word_q};

  // OUTPUTS
  assign lookup_valid       = lookup_valid_q;
  assign lookup_overflow    = lookup_overflow_q;
  assign lookup_stamp       = stamp_q;
  assign verdict_valid      = verdict_valid_q;
  assign verdict_good       = verdict_good_q;
  assign verdict_segment    = segment_q;
  assign verdict_generation = generation_q;
  assign stray_event        = stray_q;
  assign overflow_event     = overflow_q;
  assign return_active      = active_q;
  assign chunk_done         = done_q;
  assign chunk_good         = verdict_good_q;
  assign chunk_number       = number_q;

endmodule
