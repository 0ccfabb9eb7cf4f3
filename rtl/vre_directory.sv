// Cache directory in four banks: merge, clear, copy to DRAM and read window.
module vre_directory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        counter_clear,

  // IMAGE UPDATES
  input  logic        update_valid,
  output logic        update_ready,
  input  logic [9:0]  update_segment,
  input  logic [23:0] update_generation,
  input  logic [11:0] update_slot,

  // CLEAR AND COPY
  input  logic        clear_start,
  output logic        clear_busy,
  input  logic        flush_start,
  output logic        flush_busy,
  output logic        flush_valid,
  input  logic        flush_ready,
  output logic [63:0] flush_data,
  output logic        flush_last,

  // READ WINDOW
  input  logic        window_request,
  input  logic [9:0]  window_entry,
  input  logic        window_half,
  output logic        window_ack,
  output logic [31:0] window_data,

  // COUNTERS
  output logic [15:0] images_good,
  output logic [15:0] images_written,
  output logic [15:0] images_duplicate,
  output logic [15:0] images_stale,

  output logic        idle
);

  localparam logic [1:0] OP_UPDATE = 2'd0;
  localparam logic [1:0] OP_CLEAR  = 2'd1;
  localparam logic [1:0] OP_FLUSH  = 2'd2;
  localparam logic [1:0] OP_WINDOW = 2'd3;

  localparam int FLUSH_DEPTH = 8;

  logic [3:0]       push_valid;
  logic [3:0]       push_ready;
  logic [3:0][1:0]  push_operation;
  logic [3:0][7:0]  push_index;
  logic [3:0]       result_valid;
  logic [3:0][1:0]  result_operation;
  logic [3:0][7:0]  result_index;
  logic [3:0][36:0] result_entry;
  logic [3:0]       result_written;
  logic [3:0]       result_duplicate;
  logic [3:0]       result_stale;
  logic [3:0]       bank_idle;

  // CLEAR SEQUENCE
  logic       clear_issue_q;
  logic       clear_drain_q;
  logic [7:0] clear_index_q;
  logic       clear_push;

  assign clear_push = clear_issue_q && (&push_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_issue_q <= 1'b0;
      clear_drain_q <= 1'b0;
      clear_index_q <= '0;
    end else if (clear_start) begin
      clear_issue_q <= 1'b1;
      clear_drain_q <= 1'b0;
      clear_index_q <= '0;
    end else if (clear_push) begin
      clear_index_q <= clear_index_q + 8'd1;
      if (clear_index_q == 8'hFF) begin
        clear_issue_q <= 1'b0;
        clear_drain_q <= 1'b1;
      end
    end else if (clear_drain_q && (&bank_idle)) begin
      clear_drain_q <= 1'b0;
    end
  end

  assign clear_busy = clear_issue_q || clear_drain_q;

  // COPY SEQUENCE
  // Copy reads go to the banks in segment order, one a cycle, and nothing
  // else enters the queues meanwhile, so every bank returns them after the
  // same delay and in order.
  logic                        flush_issue_q;
  logic [9:0]                  flush_segment_q;
  logic [3:0]                  flush_in_flight_q;
  logic                        flush_push;
  logic                        flush_result;
  logic [FLUSH_DEPTH-1:0][37:0] flush_buffer_q;
  logic [2:0]                  flush_write_q;
  logic [2:0]                  flush_read_q;
  logic [3:0]                  flush_count_q;
  logic                        flush_pop;
  logic [37:0]                 flush_word;

  assign flush_push = flush_issue_q
                   && push_ready[flush_segment_q[1:0]]
                   && (flush_count_q + flush_in_flight_q) < 4'(FLUSH_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_issue_q     <= 1'b0;
      flush_segment_q   <= '0;
      flush_in_flight_q <= '0;
    end else begin
      if (flush_start) begin
        flush_issue_q   <= 1'b1;
        flush_segment_q <= '0;
      end else if (flush_push) begin
        flush_segment_q <= flush_segment_q + 10'd1;
        if (flush_segment_q == 10'h3FF) begin
          flush_issue_q <= 1'b0;
        end
      end
      flush_in_flight_q <= flush_in_flight_q + {3'd0, flush_push} - {3'd0, flush_result};
    end
  end

  always_comb begin
    flush_result = 1'b0;
    flush_word   = '0;
    for (int b = 0; b < 4; b++) begin
      if (result_valid[b] && result_operation[b] == OP_FLUSH) begin
        flush_result = 1'b1;
        flush_word   = {b == 3 && result_index[b][3:0] == 4'hF, result_entry[b]};
      end
    end
  end

  for (genvar i = 0; i < FLUSH_DEPTH; i++) begin : g_flush_entry
    logic entry_clock;

    vre_clock_gate u_gate (
      .clk         (clk),
      .enable      (flush_result && flush_write_q == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [37:0] entry_q;

    always_ff @(posedge entry_clock) begin
      entry_q <= flush_word;
    end

    assign flush_buffer_q[i] = entry_q;
  end

  assign flush_pop = flush_ready && flush_count_q != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_write_q <= '0;
      flush_read_q  <= '0;
      flush_count_q <= '0;
    end else begin
      if (flush_result) begin
        flush_write_q <= flush_write_q + 3'd1;
      end
      if (flush_pop) begin
        flush_read_q <= flush_read_q + 3'd1;
      end
      flush_count_q <= flush_count_q + {3'd0, flush_result} - {3'd0, flush_pop};
    end
  end

  assign flush_valid = flush_count_q != 4'd0;
  assign flush_data  = {flush_buffer_q[flush_read_q][36], 27'd0, flush_buffer_q[flush_read_q][35:0]};
  assign flush_last  = flush_buffer_q[flush_read_q][37];
  assign flush_busy  = flush_issue_q || flush_in_flight_q != 4'd0 || flush_count_q != 4'd0;

  // READ WINDOW
  // A window read waits while the clear or the copy runs.
  logic        window_taken_q;
  logic        window_half_q;
  logic        window_take;
  logic        window_result;
  logic [63:0] window_entry_data;

  assign window_take = window_request && !window_taken_q && !clear_busy && !flush_busy
                    && push_ready[window_entry[1:0]]
                    && !(update_valid && update_segment[1:0] == window_entry[1:0]);

  always_comb begin
    window_result     = 1'b0;
    window_entry_data = '0;
    for (int b = 0; b < 4; b++) begin
      if (result_valid[b] && result_operation[b] == OP_WINDOW) begin
        window_result     = 1'b1;
        window_entry_data = {result_entry[b][36], 27'd0, result_entry[b][35:0]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_taken_q <= 1'b0;
      window_half_q  <= 1'b0;
      window_ack     <= 1'b0;
    end else if (!window_request) begin
      window_taken_q <= 1'b0;
      window_ack     <= 1'b0;
    end else begin
      if (window_take) begin
        window_taken_q <= 1'b1;
        window_half_q  <= window_half;
      end
      if (window_result) begin
        window_ack <= 1'b1;
      end
    end
  end

  logic window_clock;

  vre_clock_gate u_window_gate (
    .clk         (clk),
    .enable      ((window_request && window_result) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n) begin
      window_data <= '0;
    end else begin
      window_data <= window_half_q ? window_entry_data[63:32] : window_entry_data[31:0];
    end
  end

  // BANKS
  assign update_ready = push_ready[update_segment[1:0]] && !clear_issue_q && !flush_issue_q;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic update_here;
    logic flush_here;
    logic window_here;

    assign update_here = update_valid && update_segment[1:0] == 2'(b);
    assign flush_here  = flush_push && flush_segment_q[1:0] == 2'(b);
    assign window_here = window_take && window_entry[1:0] == 2'(b);

    always_comb begin
      push_valid[b]     = 1'b1;
      push_operation[b] = OP_WINDOW;
      push_index[b]     = window_entry[9:2];
      if (clear_push) begin
        push_operation[b] = OP_CLEAR;
        push_index[b]     = clear_index_q;
      end else if (flush_here) begin
        push_operation[b] = OP_FLUSH;
        push_index[b]     = flush_segment_q[9:2];
      end else if (update_here) begin
        push_operation[b] = OP_UPDATE;
        push_index[b]     = update_segment[9:2];
      end else if (!window_here) begin
        push_valid[b] = 1'b0;
      end
    end

    vre_directory_bank u_bank (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .push_valid       (push_valid[b]),
      .push_ready       (push_ready[b]),
      .push_operation   (push_operation[b]),
      .push_index       (push_index[b]),
      .push_generation  (update_generation),
      .push_slot        (update_slot),
      .result_valid     (result_valid[b]),
      .result_operation (result_operation[b]),
      .result_index     (result_index[b]),
      .result_entry     (result_entry[b]),
      .result_written   (result_written[b]),
      .result_duplicate (result_duplicate[b]),
      .result_stale     (result_stale[b]),
      .idle             (bank_idle[b])
    );
  end

  // COUNTERS
  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [3:0] events);
    logic [16:0] sum;
    sum = {1'b0, count} + {13'd0, events};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  function automatic logic [3:0] ones(input logic [3:0] events);
    return {3'd0, events[0]} + {3'd0, events[1]} + {3'd0, events[2]} + {3'd0, events[3]};
  endfunction

  // Each counter is clocked only for a clear or an event of its own.
  logic [3:0][3:0]  counter_events;
  logic [3:0][15:0] counts;

  assign counter_events[0] = result_written | result_duplicate | result_stale;
  assign counter_events[1] = result_written;
  assign counter_events[2] = result_duplicate;
  assign counter_events[3] = result_stale;

  for (genvar k = 0; k < 4; k++) begin : g_counter
    logic        counter_clock;
    logic [15:0] count_q;

    vre_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_clear || (|counter_events[k]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clock)
    );

    always_ff @(posedge counter_clock or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (counter_clear) begin
        count_q <= '0;
      end else begin
        count_q <= saturating_add(count_q, ones(counter_events[k]));
      end
    end

    assign counts[k] = count_q;
  end

  assign images_good      = counts[0];
  assign images_written   = counts[1];
  assign images_duplicate = counts[2];
  assign images_stale     = counts[3];

  assign idle = &bank_idle;

endmodule
