// One directory bank with its queue and merge pipeline.
module vre_directory_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // QUEUE INPUT
  input  logic        push_valid,
  output logic        push_ready,
  input  logic [1:0]  push_operation,
  input  logic [7:0]  push_index,
  input  logic [23:0] push_generation,
  input  logic [11:0] push_slot,

  // RESULT
  output logic        result_valid,
  output logic [1:0]  result_operation,
  output logic [7:0]  result_index,
  output logic [36:0] result_entry,      // {valid, slot, generation}
  output logic        result_written,
  output logic        result_duplicate,
  output logic        result_stale,

  output logic        idle
);

  localparam logic [1:0] OP_UPDATE = 2'd0;
  localparam logic [1:0] OP_CLEAR  = 2'd1;

  typedef struct packed {
    logic [1:0]  operation;
    logic [7:0]  index;
    logic [23:0] generation;
    logic [11:0] slot;
  } request_t;

  // D0 QUEUE
  request_t [7:0] queue_q;
  logic [2:0]     queue_write_q;
  logic [2:0]     queue_read_q;
  logic [3:0]     queue_count_q;
  logic           queue_push;
  logic           queue_pop;

  assign push_ready = queue_count_q != 4'd8;
  assign queue_push = push_valid && push_ready;

  // Each entry has a gate of its own, opened only by the push that writes it.
  for (genvar i = 0; i < 8; i++) begin : g_queue_entry
    logic entry_clock;

    vre_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && queue_write_q == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    request_t entry_q;

    always_ff @(posedge entry_clock) begin
      entry_q <= '{operation:  push_operation,
                   index:      push_index,
                   generation: push_generation,
                   slot:       push_slot};
    end

    assign queue_q[i] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q  <= '0;
      queue_count_q <= '0;
    end else begin
      if (queue_push) begin
        queue_write_q <= queue_write_q + 3'd1;
      end
      if (queue_pop) begin
        queue_read_q <= queue_read_q + 3'd1;
      end
      queue_count_q <= queue_count_q + {3'd0, queue_push} - {3'd0, queue_pop};
    end
  end

  // D1 BANK READ
  logic          d1_valid_q;
  request_t      d1_q;
  logic          d2_valid_q;
  request_t      d2_q;
  logic [2:0]    d2_match_q;
  logic          d3_valid_q;
  request_t      d3_q;
  logic [2:0]    d3_match_q;
  logic          d4_valid_q;
  logic [1:0]    d4_operation_q;
  logic [7:0]    d4_index_q;
  logic [36:0]   d4_entry_q;
  logic          d4_write_q;
  logic          d4_written_q;
  logic          d4_duplicate_q;
  logic          d4_stale_q;
  logic [36:0]   e1_entry_q;             // result of the request one past D4
  logic [36:0]   e2_entry_q;             // result of the request two past D4

  logic [2:0]    d1_match;
  logic          d1_needs_read;
  logic          d1_stall;
  logic          d1_advance;
  logic          d1_load;

  // The read is skipped when an older request to the same index is still in
  // D2 to D4, and D3 then takes that request's result instead.
  assign d1_match[0] = d2_valid_q && d2_q.index == d1_q.index;
  assign d1_match[1] = d3_valid_q && d3_q.index == d1_q.index;
  assign d1_match[2] = d4_valid_q && d4_index_q == d1_q.index;

  assign d1_needs_read = d1_valid_q && d1_q.operation != OP_CLEAR && !(|d1_match);
  assign d1_stall      = d1_needs_read && d4_write_q;
  assign d1_advance    = d1_valid_q && !d1_stall;
  assign d1_load       = !d1_valid_q || d1_advance;
  assign queue_pop     = d1_load && queue_count_q != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d1_valid_q <= 1'b0;
    end else if (d1_load) begin
      d1_valid_q <= queue_count_q != 4'd0;
    end
  end

  // D1 loads only the request that it takes, since its contents are read only
  // while it is valid.
  logic d1_clock;

  vre_clock_gate u_d1_gate (
    .clk         (clk),
    .enable      (queue_pop),
    .test_enable (scan_en),
    .gated_clk   (d1_clock)
  );

  always_ff @(posedge d1_clock) begin
    d1_q <= queue_q[queue_read_q];
  end

  // SRAM PORT
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] sram_read_data;           // spare bits 62:36 are always written 0
  /* verilator lint_on UNUSEDSIGNAL */

  assign sram_write   = d4_write_q;
  assign sram_enable  = d4_write_q || d1_needs_read;
  assign sram_address = d4_write_q ? d4_index_q : d1_q.index;
  assign sram_write_data = {d4_entry_q[36], 27'd0, d4_entry_q[35:0]};

  // The read data register beside the macro pins loads while D2 is valid,
  // which covers every read that D3 merges.
  vre_directory_sram u_sram (
    .clk         (clk),
    .scan_en     (scan_en),
    .en          (sram_enable),
    .we          (sram_write),
    .addr        (sram_address),
    .wdata       (sram_write_data),
    .read_enable (d2_valid_q),
    .rdata       (sram_read_data)
  );

  // D2 AND D3 STAGES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d2_valid_q <= 1'b0;
      d3_valid_q <= 1'b0;
    end else begin
      d2_valid_q <= d1_advance;
      d3_valid_q <= d2_valid_q;
    end
  end

  logic d2_clock;
  logic d3_clock;

  vre_clock_gate u_d2_gate (
    .clk         (clk),
    .enable      (d1_advance),
    .test_enable (scan_en),
    .gated_clk   (d2_clock)
  );

  vre_clock_gate u_d3_gate (
    .clk         (clk),
    .enable      (d2_valid_q),
    .test_enable (scan_en),
    .gated_clk   (d3_clock)
  );

  always_ff @(posedge d2_clock) begin
    d2_q       <= d1_q;
    d2_match_q <= d1_match;
  end

  always_ff @(posedge d3_clock) begin
    d3_q       <= d2_q;
    d3_match_q <= d2_match_q;
  end

  // D3 MERGE
  logic [36:0] old_entry;
  logic        newer;
  logic        same;
  logic [36:0] new_entry;
  logic        write;

  // Newest first: the request that was in D2 is now in D4, D3 is now E1 and
  // D4 is now E2.
  always_comb begin
    if (d3_match_q[0]) begin
      old_entry = d4_entry_q;
    end else if (d3_match_q[1]) begin
      old_entry = e1_entry_q;
    end else if (d3_match_q[2]) begin
      old_entry = e2_entry_q;
    end else begin
      old_entry = {sram_read_data[63], sram_read_data[35:0]};
    end
  end

  assign newer = !old_entry[36] || d3_q.generation > old_entry[23:0];
  assign same  = old_entry[36] && d3_q.generation == old_entry[23:0];

  always_comb begin
    new_entry = old_entry;
    write     = 1'b0;
    if (d3_q.operation == OP_CLEAR) begin
      new_entry = '0;
      write     = 1'b1;
    end else if (d3_q.operation == OP_UPDATE && newer) begin
      new_entry = {1'b1, d3_q.slot, d3_q.generation};
      write     = 1'b1;
    end
  end

  // D4 BANK WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d4_valid_q     <= 1'b0;
      d4_write_q     <= 1'b0;
      d4_written_q   <= 1'b0;
      d4_duplicate_q <= 1'b0;
      d4_stale_q     <= 1'b0;
    end else begin
      d4_valid_q     <= d3_valid_q;
      d4_write_q     <= d3_valid_q && write;
      d4_written_q   <= d3_valid_q && d3_q.operation == OP_UPDATE && newer;
      d4_duplicate_q <= d3_valid_q && d3_q.operation == OP_UPDATE && same;
      d4_stale_q     <= d3_valid_q && d3_q.operation == OP_UPDATE && !newer && !same;
    end
  end

  // D4, E1 and E2 load only behind a valid request. D3 forwards from them
  // only for an index match, which is found against valid stages alone.
  logic e1_valid_q;
  logic d4_clock;
  logic e1_clock;
  logic e2_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid_q <= 1'b0;
    end else begin
      e1_valid_q <= d4_valid_q;
    end
  end

  vre_clock_gate u_d4_gate (
    .clk         (clk),
    .enable      (d3_valid_q),
    .test_enable (scan_en),
    .gated_clk   (d4_clock)
  );

  vre_clock_gate u_e1_gate (
    .clk         (clk),
    .enable      (d4_valid_q),
    .test_enable (scan_en),
    .gated_clk   (e1_clock)
  );

  vre_clock_gate u_e2_gate (
    .clk         (clk),
    .enable      (e1_valid_q),
    .test_enable (scan_en),
    .gated_clk   (e2_clock)
  );

  always_ff @(posedge d4_clock) begin
    d4_operation_q <= d3_q.operation;
    d4_index_q     <= d3_q.index;
    d4_entry_q     <= new_entry;
  end

  always_ff @(posedge e1_clock) begin
    e1_entry_q <= d4_entry_q;
  end

  always_ff @(posedge e2_clock) begin
    e2_entry_q <= e1_entry_q;
  end

  // RESULT
  assign result_valid     = d4_valid_q;
  assign result_operation = d4_operation_q;
  assign result_index     = d4_index_q;
  assign result_entry     = d4_entry_q;
  assign result_written   = d4_written_q;
  assign result_duplicate = d4_duplicate_q;
  assign result_stale     = d4_stale_q;

  assign idle = queue_count_q == 4'd0 && !d1_valid_q && !d2_valid_q && !d3_valid_q && !d4_valid_q;

endmodule
