// Chunk output: streams good chunks from staging, 64 beats each.
module vre_chunk_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  cfg_channel,

  input  logic        push_valid,
  input  logic [1:0]  push_slot,
  input  logic [16:0] push_number,

  output logic        read_valid,
  output logic [1:0]  read_slot,
  output logic [5:0]  read_row,
  input  logic [63:0] read_data,
  output logic        release_valid,
  output logic [1:0]  release_slot,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic [11:0] out_slot,
  output logic [6:0]  out_chunk,

  output logic        empty
);

  // CHUNK QUEUE
  logic [1:0]  queue_slot_q [4];
  logic [16:0] queue_number_q [4];
  logic [1:0]  queue_head_q;
  logic [2:0]  queue_count_q;
  logic        queue_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head_q  <= 2'd0;
      queue_count_q <= 3'd0;
    end else begin
      queue_head_q  <= queue_head_q + {1'b0, queue_pop};
      queue_count_q <= queue_count_q + {2'b00, push_valid} - {2'b00, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue_slot_q[queue_head_q + queue_count_q[1:0]]   <= push_slot;
      queue_number_q[queue_head_q + queue_count_q[1:0]] <= push_number;
    end
  end

  // ROW READS
  logic [5:0]  row_q;
  logic        parity_q;
  logic [11:0] meta_slot_q [2];
  logic [6:0]  meta_chunk_q [2];
  logic [2:0]  stage1_q;                     // valid, first, last
  logic [2:0]  stage2_q;
  logic        stage1_parity_q;
  logic        stage2_parity_q;
  logic [2:0]  fifo_count_q;
  logic [2:0]  credits_used;
  logic        issue;

  assign credits_used = fifo_count_q + {2'b00, stage1_q[0]} + {2'b00, stage2_q[0]};
  assign issue        = (queue_count_q != 3'd0) & (credits_used < 3'd4);
  assign queue_pop    = issue & (row_q == 6'd63);

  assign read_valid    = issue;
  assign read_slot     = queue_slot_q[queue_head_q];
  assign read_row      = row_q;
  assign release_valid = queue_pop;
  assign release_slot  = queue_slot_q[queue_head_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_q           <= 6'd0;
      parity_q        <= 1'b0;
      stage1_q        <= 3'd0;
      stage2_q        <= 3'd0;
      stage1_parity_q <= 1'b0;
      stage2_parity_q <= 1'b0;
    end else begin
      row_q           <= row_q + {5'd0, issue};
      parity_q        <= parity_q ^ queue_pop;
      stage1_q        <= {issue & (row_q == 6'd63), issue & (row_q == 6'd0), issue};
      stage2_q        <= stage1_q;
      stage1_parity_q <= parity_q;
      stage2_parity_q <= stage1_parity_q;
    end
  end

  always_ff @(posedge clk) begin
    if (issue & (row_q == 6'd0)) begin
      meta_slot_q[parity_q]  <= queue_number_q[queue_head_q][16:5];
      meta_chunk_q[parity_q] <= {queue_number_q[queue_head_q][4:0], cfg_channel};
    end
  end

  // BEAT FIFO
  logic [63:0] fifo_data_q [4];
  logic [2:0]  fifo_flags_q [4];             // parity, first, last
  logic [1:0]  fifo_head_q;
  logic        fifo_push;
  logic        fifo_pop;
  logic [1:0]  fifo_tail;

  assign fifo_push = stage2_q[0];
  assign fifo_tail = fifo_head_q + fifo_count_q[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head_q  <= 2'd0;
      fifo_count_q <= 3'd0;
    end else begin
      fifo_head_q  <= fifo_head_q + {1'b0, fifo_pop};
      fifo_count_q <= fifo_count_q + {2'b00, fifo_push} - {2'b00, fifo_pop};
    end
  end

  // The head pointer is kept in one more copy for each 16-bit lane of data
  // and one for the flags, so that no copy steers the whole read mux. The
  // keep attribute stops synthesis from merging the copies.
  logic [1:0] head_copy [5];

  for (genvar lane = 0; lane < 5; lane++) begin : g_head_copy
    logic [1:0] head_q;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_q <= 2'd0;
      end else begin
        head_q <= head_q + {1'b0, fifo_pop};
      end
    end

    assign head_copy[lane] = head_q;
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_data_q[fifo_tail]  <= read_data;
      fifo_flags_q[fifo_tail] <= {stage2_parity_q, stage2_q[1], stage2_q[2]};
    end
  end

  // OUTPUT REGISTER
  // out_ready comes from the pin, so it only steers the output register and a
  // skid register behind it. The FIFO pops whenever the skid register is empty;
  // a beat popped while the output stalls waits in the skid register.
  logic        out_valid_q;
  logic [63:0] out_data_q;
  logic        out_last_q;
  logic [11:0] out_slot_q;
  logic [6:0]  out_chunk_q;
  logic        skid_valid_q;
  logic [4:0]  skid_select;                  // four data lanes and the control
  logic [63:0] skid_data_q;
  logic [1:0]  skid_flags_q;
  logic [11:0] skid_slot_q;
  logic [6:0]  skid_chunk_q;
  logic [2:0]  head_flags;
  logic        out_free;
  logic [63:0] next_data;
  logic [63:0] next_fifo_data;
  logic [1:0]  next_flags;
  logic [11:0] next_slot;
  logic [6:0]  next_chunk;

  assign head_flags = fifo_flags_q[head_copy[4]];
  assign fifo_pop   = (fifo_count_q != 3'd0) & ~skid_valid_q;
  assign out_free   = ~out_valid_q | out_ready;
  assign next_flags = skid_select[4] ? skid_flags_q : head_flags[1:0];
  assign next_slot  = skid_select[4] ? skid_slot_q : meta_slot_q[head_flags[2]];
  assign next_chunk = skid_select[4] ? skid_chunk_q : meta_chunk_q[head_flags[2]];

  // SKID SELECT COPIES
  // The skid flag is kept in one copy for each 16-bit lane of data and one for
  // the control, so that no copy steers more than 21 select inputs. The keep
  // attribute stops synthesis from merging the copies.
  for (genvar lane = 0; lane < 5; lane++) begin : g_skid_select
    logic select_q;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select_q <= 1'b0;
      end else if (out_free) begin
        select_q <= 1'b0;
      end else if (fifo_pop) begin
        select_q <= 1'b1;
      end
    end

    assign skid_select[lane] = select_q;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_next_data
    assign next_fifo_data[16*lane +: 16] = fifo_data_q[head_copy[lane]][16*lane +: 16];
    assign next_data[16*lane +: 16]      = skid_select[lane] ? skid_data_q[16*lane +: 16]
                                                             : next_fifo_data[16*lane +: 16];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      out_last_q   <= 1'b0;
      out_slot_q   <= 12'd0;
      out_chunk_q  <= 7'd0;
      skid_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q  <= skid_valid_q | fifo_pop;
      skid_valid_q <= 1'b0;
      if (skid_valid_q | fifo_pop) begin
        out_last_q <= next_flags[0];
        if (next_flags[1]) begin
          out_slot_q  <= next_slot;
          out_chunk_q <= next_chunk;
        end
      end
    end else if (fifo_pop) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free & (skid_valid_q | fifo_pop)) begin
      out_data_q <= next_data;
    end
    if (~out_free & fifo_pop) begin
      skid_data_q  <= next_fifo_data;
      skid_flags_q <= head_flags[1:0];
      skid_slot_q  <= meta_slot_q[head_flags[2]];
      skid_chunk_q <= meta_chunk_q[head_flags[2]];
    end
  end

  assign out_valid = out_valid_q;
  assign out_data  = out_data_q;
  assign out_last  = out_last_q;
  assign out_slot  = out_slot_q;
  assign out_chunk = out_chunk_q;

  assign empty = (queue_count_q == 3'd0) & (fifo_count_q == 3'd0) & ~stage1_q[0] & ~stage2_q[0] & ~skid_valid_q
               & ~out_valid_q;

endmodule
