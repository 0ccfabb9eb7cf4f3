// Staging memory holding up to four chunks until their verdict and output.
module vre_staging (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ch_running,

  output logic        slot_available,
  input  logic        chunk_start,
  input  logic        row_valid,
  input  logic [5:0]  row_index,
  input  logic [63:0] row_data,
  output logic [1:0]  row_queue_count,
  input  logic        chunk_done,
  input  logic        chunk_good,
  output logic [1:0]  fill_slot,

  input  logic        read_valid,
  input  logic [1:0]  read_slot,
  input  logic [5:0]  read_row,
  output logic [63:0] read_data,
  input  logic        release_valid,
  input  logic [1:0]  release_slot,

  output logic        full,
  output logic        empty
);

  logic [3:0]  busy_q;
  logic        fill_active_q;
  logic [1:0]  fill_slot_q;
  logic [1:0]  free_slot;
  logic [5:0]  queue_row_q [2];
  logic [63:0] queue_data_q [2];
  logic        queue_head_q;
  logic [1:0]  queue_count_q;
  logic        queue_tail;
  logic        write_from_queue;
  logic        write_direct;
  logic        queue_push;
  logic        queue_pop;
  logic [5:0]  write_row;
  logic [63:0] write_data;

  // SLOTS
  always_comb begin
    free_slot = 2'd3;
    if (!busy_q[2]) free_slot = 2'd2;
    if (!busy_q[1]) free_slot = 2'd1;
    if (!busy_q[0]) free_slot = 2'd0;
  end

  assign slot_available = ~&busy_q;
  assign full           = &busy_q;
  assign empty          = ~|busy_q;
  assign fill_slot      = fill_slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q        <= 4'd0;
      fill_active_q <= 1'b0;
      fill_slot_q   <= 2'd0;
    end else begin
      if (release_valid) begin
        busy_q[release_slot] <= 1'b0;
      end
      if (!ch_running) begin
        fill_active_q <= 1'b0;
        if (fill_active_q) begin
          busy_q[fill_slot_q] <= 1'b0;
        end
      end else begin
        // A chunk may start in the cycle that the previous one is done, so a failed
        // chunk frees its slot whatever else happens in that cycle.
        if (chunk_done & ~chunk_good) begin
          busy_q[fill_slot_q] <= 1'b0;
        end
        if (chunk_start) begin
          fill_active_q     <= 1'b1;
          fill_slot_q       <= free_slot;
          busy_q[free_slot] <= 1'b1;
        end else if (chunk_done) begin
          fill_active_q <= 1'b0;
        end
      end
    end
  end

  // ROW QUEUE
  // Output reads win the single port, so rows wait here; a row goes straight to the
  // memory when the queue is empty and no read is pending.
  assign write_from_queue = ~read_valid & (queue_count_q != 2'd0);
  assign write_direct     = ~read_valid & (queue_count_q == 2'd0) & row_valid;
  assign queue_push       = row_valid & ~write_direct;
  assign queue_pop        = write_from_queue;
  assign queue_tail       = queue_head_q ^ queue_count_q[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head_q  <= 1'b0;
      queue_count_q <= 2'd0;
    end else if (!ch_running) begin
      queue_head_q  <= 1'b0;
      queue_count_q <= 2'd0;
    end else begin
      queue_head_q  <= queue_head_q ^ queue_pop;
      queue_count_q <= queue_count_q + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_row_q[queue_tail]  <= row_index;
      queue_data_q[queue_tail] <= row_data;
    end
  end

  assign row_queue_count = queue_count_q;
  assign write_row       = write_from_queue ? queue_row_q[queue_head_q] : row_index;
  assign write_data      = write_from_queue ? queue_data_q[queue_head_q] : row_data;

  // MEMORY
  vre_sram_1p_256x64 u_sram (
    .clk   (clk),
    .en    (read_valid | write_from_queue | write_direct),
    .we    (~read_valid),
    .addr  (read_valid ? {read_slot, read_row} : {fill_slot_q, write_row}),
    .wdata (write_data),
    .rdata (read_data)
  );

endmodule
