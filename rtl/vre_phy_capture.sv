// PHY beat capture, word packing and chunk framing on the recovered clock.
module vre_phy_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] phy_data,
  input  logic        phy_valid,
  input  logic        phy_start,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        chunk_open,
  output logic        chunk_close,
  output logic        close_short,
  output logic        close_long,
  output logic        close_header_ok,
  output logic [15:0] stamp
);

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_OPEN,
    FRAME_TAIL
  } frame_state_t;

  logic [15:0]  beat_data_q;
  logic         beat_valid_q;
  logic         beat_start_q;
  frame_state_t frame_state_q;
  logic [7:0]   beat_count_q;                // beats taken in the open chunk
  logic [15:0]  low_half_q;
  logic         word_valid_q;
  logic [31:0]  word_data_q;
  logic         chunk_open_q;
  logic         chunk_close_q;
  logic         close_short_q;
  logic         close_long_q;
  logic         close_header_ok_q;
  logic [15:0]  stamp_q;

  logic         opening;
  logic         closing_short;
  logic         closing_tail;
  logic         continuing;
  logic         accept;
  logic [7:0]   beat_index;

  // PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_start_q <= 1'b0;
    end else begin
      beat_valid_q <= phy_valid;
      beat_start_q <= phy_start;
    end
  end

  always_ff @(posedge clk) begin
    beat_data_q <= phy_data;
  end

  // FRAMING
  assign opening       = beat_valid_q & beat_start_q;
  assign continuing    = (frame_state_q == FRAME_OPEN) & beat_valid_q & ~beat_start_q;
  assign closing_short = (frame_state_q == FRAME_OPEN) & opening;
  assign closing_tail  = (frame_state_q == FRAME_TAIL);
  assign accept        = opening | continuing;
  assign beat_index    = opening ? 8'd0 : beat_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state_q <= FRAME_IDLE;
      beat_count_q  <= 8'd0;
    end else if (opening) begin
      frame_state_q <= FRAME_OPEN;
      beat_count_q  <= 8'd1;
    end else if (continuing) begin
      beat_count_q <= beat_count_q + 8'd1;
      if (beat_count_q == 8'd255) begin
        frame_state_q <= FRAME_TAIL;
      end
    end else if (closing_tail) begin
      frame_state_q <= FRAME_IDLE;
    end
  end

  // CHUNK EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_open_q      <= 1'b0;
      chunk_close_q     <= 1'b0;
      close_short_q     <= 1'b0;
      close_long_q      <= 1'b0;
      close_header_ok_q <= 1'b0;
    end else begin
      chunk_open_q      <= opening;
      chunk_close_q     <= closing_short | closing_tail;
      close_short_q     <= closing_short;
      close_long_q      <= closing_tail & beat_valid_q & ~beat_start_q;
      close_header_ok_q <= closing_tail | (beat_count_q >= 8'd4);
    end
  end

  // WORD PACKING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
    end else begin
      word_valid_q <= accept & beat_index[0];
    end
  end

  always_ff @(posedge clk) begin
    if (accept & ~beat_index[0]) begin
      low_half_q <= beat_data_q;
    end
    if (accept & beat_index[0]) begin
      word_data_q <= {beat_data_q, low_half_q};
    end
  end

  // Stamp is header bits 56:41, found in beats 2 and 3.
  always_ff @(posedge clk) begin
    if (accept & (beat_index == 8'd2)) begin
      stamp_q[6:0] <= beat_data_q[15:9];
    end
    if (accept & (beat_index == 8'd3)) begin
      stamp_q[15:7] <= beat_data_q[8:0];
    end
  end

  assign word_valid      = word_valid_q;
  assign word_data       = word_data_q;
  assign chunk_open      = chunk_open_q;
  assign chunk_close     = chunk_close_q;
  assign close_short     = close_short_q;
  assign close_long      = close_long_q;
  assign close_header_ok = close_header_ok_q;
  assign stamp           = stamp_q;

endmodule
