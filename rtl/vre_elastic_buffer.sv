// Two-chunk elastic buffer from the recovered clock to the core clock.
module vre_elastic_buffer (
  input  logic        ch_clk,
  input  logic        ch_rst_n,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        chunk_open,
  input  logic        chunk_close,
  input  logic        close_short,
  input  logic        close_long,
  input  logic        close_header_ok,
  input  logic [15:0] stamp,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ch_running,
  input  logic        read_enable,
  input  logic        read_window,
  output logic        word_available,
  output logic [31:0] read_data,
  output logic        entry_valid,
  output logic [15:0] entry_stamp,
  output logic        entry_header_ok,
  output logic        entry_short,
  output logic        entry_long,
  output logic        entry_overflow,
  output logic [7:0]  entry_words,
  output logic        boundary_nearly_full,
  input  logic        entry_pop,
  output logic        lost_pending,
  input  logic        lost_ack,
  output logic        busy
);

  localparam int ENTRY_WIDTH = 28;

  function automatic logic [8:0] gray_to_binary(input logic [8:0] gray);
    logic [8:0] binary;
    binary[8] = gray[8];
    for (int i = 7; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [8:0] read_bin_q;
  logic [8:0] read_gray_q;

  // CHANNEL SIDE
  logic [8:0] write_bin_q;
  logic [8:0] write_gray_q;
  logic [8:0] write_bin_next;
  logic [8:0] read_gray_ch_side;
  logic [8:0] read_bin_ch_side_q;
  logic       chunk_active_q;
  logic       chunk_overflow_q;
  logic       chunk_lost_q;
  logic [7:0] chunk_words_q;
  logic [2:0] lost_bin_q;
  logic [2:0] lost_gray_q;
  logic [2:0] lost_bin_next;
  logic       write_enable;
  logic       push;
  logic [2:0] entries_used;
  logic [2:0] entries_after_close;
  logic [8:0] words_used;
  logic       chunk_lost;
  logic       chunk_overflow;
  logic [ENTRY_WIDTH-1:0] push_data;

  vre_sync #(.WIDTH(9)) u_read_gray_sync (
    .clk   (ch_clk),
    .rst_n (ch_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_ch_side)
  );

  always_ff @(posedge ch_clk or negedge ch_rst_n) begin
    if (!ch_rst_n) begin
      read_bin_ch_side_q <= 9'd0;
    end else begin
      read_bin_ch_side_q <= gray_to_binary(read_gray_ch_side);
    end
  end

  // Room check at beat 0
  assign push                = chunk_close & chunk_active_q & ~chunk_lost_q;
  assign entries_after_close = entries_used + {2'b00, push};
  assign words_used          = write_bin_q - read_bin_ch_side_q;
  assign chunk_lost          = entries_after_close >= 3'd4;
  assign chunk_overflow      = ~chunk_lost & (words_used > 9'd128);

  always_ff @(posedge ch_clk or negedge ch_rst_n) begin
    if (!ch_rst_n) begin
      chunk_active_q   <= 1'b0;
      chunk_overflow_q <= 1'b0;
      chunk_lost_q     <= 1'b0;
      chunk_words_q    <= 8'd0;
    end else if (chunk_open) begin
      chunk_active_q   <= 1'b1;
      chunk_overflow_q <= chunk_overflow;
      chunk_lost_q     <= chunk_lost;
      chunk_words_q    <= 8'd0;
    end else if (chunk_close) begin
      chunk_active_q <= 1'b0;
    end else if (write_enable) begin
      chunk_words_q <= chunk_words_q + 8'd1;
    end
  end

  // Write pointer
  assign write_enable   = word_valid & chunk_active_q & ~chunk_overflow_q & ~chunk_lost_q;
  assign write_bin_next = write_bin_q + {8'd0, write_enable};

  always_ff @(posedge ch_clk or negedge ch_rst_n) begin
    if (!ch_rst_n) begin
      write_bin_q  <= 9'd0;
      write_gray_q <= 9'd0;
    end else begin
      write_bin_q  <= write_bin_next;
      write_gray_q <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // Chunks dropped without a boundary entry
  assign lost_bin_next = lost_bin_q + {2'b00, chunk_open & chunk_lost};

  always_ff @(posedge ch_clk or negedge ch_rst_n) begin
    if (!ch_rst_n) begin
      lost_bin_q  <= 3'd0;
      lost_gray_q <= 3'd0;
    end else begin
      lost_bin_q  <= lost_bin_next;
      lost_gray_q <= lost_bin_next ^ (lost_bin_next >> 1);
    end
  end

  // BOUNDARY FIFO
  logic [ENTRY_WIDTH-1:0] head_data;
  logic [2:0]             entries_pending;

  assign push_data = {stamp, close_header_ok, close_short, close_long, chunk_overflow_q, chunk_words_q};

  vre_boundary_fifo #(.WIDTH(ENTRY_WIDTH)) u_boundary_fifo (
    .write_clk       (ch_clk),
    .write_rst_n     (ch_rst_n),
    .push            (push),
    .push_data       (push_data),
    .write_side_used (entries_used),
    .read_clk        (core_clk),
    .read_rst_n      (core_rst_n),
    .read_clear      (~ch_running),
    .head_valid      (entry_valid),
    .head_data       (head_data),
    .pop             (entry_pop),
    .read_side_used  (entries_pending)
  );

  assign entry_stamp     = head_data[27:12];
  assign entry_header_ok = head_data[11];
  assign entry_short     = head_data[10];
  assign entry_long      = head_data[9];
  assign entry_overflow  = head_data[8];
  assign entry_words     = head_data[7:0];

  // SRAM
  // The macro reads at the read pointer in every cycle of a chunk read, so that its
  // enable stays off the read decision. Only the data of a counted read is used, two
  // cycles later at the output register, so the extra reads are never seen.
  vre_sram_2p_256x32 u_sram (
    .wr_clk  (ch_clk),
    .wr_en   (write_enable),
    .wr_addr (write_bin_q[7:0]),
    .wr_data (word_data),
    .rd_clk  (core_clk),
    .rd_en   (read_window),
    .rd_addr (read_bin_q[7:0]),
    .rd_data (read_data)
  );

  // CORE SIDE
  logic [8:0] write_gray_core_side;
  logic [8:0] write_gray_held_q;
  logic [8:0] write_bin_core_q;
  logic [8:0] write_bin_core_next;
  logic [8:0] read_bin_next;
  logic [8:0] words_held;
  logic [8:0] held_after_idle;
  logic [8:0] held_after_read;
  logic       available_q;
  logic [2:0] lost_gray_core_side;
  logic [2:0] lost_gray_held_q;
  logic [2:0] lost_bin_core_q;
  logic [2:0] lost_seen_q;
  logic       busy_q;
  logic       nearly_full_q;

  vre_sync #(.WIDTH(9)) u_write_gray_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_core_side)
  );

  vre_sync #(.WIDTH(3)) u_lost_gray_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (lost_gray_q),
    .q     (lost_gray_core_side)
  );

  // The two extra stages keep the pointers behind the channel reset level, which is
  // registered once after its own synchronizer, so an asynchronous pointer reset on the
  // channel side is never read as data.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_gray_held_q <= 9'd0;
      write_bin_core_q  <= 9'd0;
      lost_gray_held_q  <= 3'd0;
      lost_bin_core_q   <= 3'd0;
    end else begin
      write_gray_held_q <= write_gray_core_side;
      write_bin_core_q  <= write_bin_core_next;
      lost_gray_held_q  <= lost_gray_core_side;
      lost_bin_core_q   <= {lost_gray_held_q[2],
                            ^lost_gray_held_q[2:1],
                            ^lost_gray_held_q[2:0]};
    end
  end

  assign write_bin_core_next = gray_to_binary(write_gray_held_q);

  // Read pointer
  // Whether a word is held is registered from the next pointers, with the read of
  // this cycle chosen last, so that the read decision starts from a register.
  assign read_bin_next   = read_bin_q + {8'd0, read_enable};
  assign words_held      = write_bin_core_q - read_bin_q;
  assign held_after_idle = write_bin_core_next - read_bin_q;
  assign held_after_read = write_bin_core_next - read_bin_q - 9'd1;
  assign word_available  = ch_running & available_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      available_q <= 1'b0;
    end else if (!ch_running) begin
      available_q <= (write_bin_core_next != 9'd0) & (write_bin_core_next <= 9'd256);
    end else if (read_enable) begin
      available_q <= (held_after_read != 9'd0) & (held_after_read <= 9'd256);
    end else begin
      available_q <= (held_after_idle != 9'd0) & (held_after_idle <= 9'd256);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_bin_q  <= 9'd0;
      read_gray_q <= 9'd0;
    end else if (!ch_running) begin
      read_bin_q  <= 9'd0;
      read_gray_q <= 9'd0;
    end else begin
      read_bin_q  <= read_bin_next;
      read_gray_q <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // Lost chunks and fill level
  assign lost_pending = ch_running & (lost_bin_core_q != lost_seen_q);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lost_seen_q   <= 3'd0;
      busy_q        <= 1'b0;
      nearly_full_q <= 1'b0;
    end else if (!ch_running) begin
      lost_seen_q   <= 3'd0;
      busy_q        <= 1'b0;
      nearly_full_q <= 1'b0;
    end else begin
      lost_seen_q   <= lost_seen_q + {2'b00, lost_ack};
      busy_q        <= (words_held > 9'd128) | (entries_pending >= 3'd2);
      nearly_full_q <= entries_pending >= 3'd3;
    end
  end

  assign busy                 = busy_q;
  assign boundary_nearly_full = nearly_full_q;

endmodule
