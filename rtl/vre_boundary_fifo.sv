// Four-entry chunk boundary FIFO in flops between the recovered clock and the core clock.
module vre_boundary_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic [2:0]       write_side_used,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,
  output logic [2:0]       read_side_used
);

  logic [WIDTH-1:0] entry_q [4];
  logic [2:0]       write_count_q;
  logic [2:0]       write_count_gray_q;
  logic [2:0]       write_count_next;
  logic [2:0]       read_count_q;
  logic [2:0]       read_count_gray_q;
  logic [2:0]       read_count_next;
  logic [3:0]       head_select_q;
  logic [2:0]       read_gray_write_side;
  logic [2:0]       read_count_write_side;
  logic [2:0]       write_gray_read_side;
  logic [2:0]       write_gray_held_q;
  logic [2:0]       write_count_read_side_q;

  // WRITE SIDE
  assign write_count_next = write_count_q + {2'b00, push};

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_count_q      <= 3'd0;
      write_count_gray_q <= 3'd0;
    end else begin
      write_count_q      <= write_count_next;
      write_count_gray_q <= write_count_next ^ (write_count_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (push) begin
      entry_q[write_count_q[1:0]] <= push_data;
    end
  end

  vre_sync #(.WIDTH(3)) u_read_count_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_count_gray_q),
    .q     (read_gray_write_side)
  );

  assign read_count_write_side = {read_gray_write_side[2],
                                  ^read_gray_write_side[2:1],
                                  ^read_gray_write_side[2:0]};
  assign write_side_used       = write_count_q - read_count_write_side;

  // READ SIDE
  vre_sync #(.WIDTH(3)) u_write_count_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_count_gray_q),
    .q     (write_gray_read_side)
  );

  // Two more stages so that the count is never seen before the channel reset level,
  // which is registered once after its own synchronizer.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_held_q       <= 3'd0;
      write_count_read_side_q <= 3'd0;
    end else begin
      write_gray_held_q       <= write_gray_read_side;
      write_count_read_side_q <= {write_gray_held_q[2],
                                  ^write_gray_held_q[2:1],
                                  ^write_gray_held_q[2:0]};
    end
  end

  assign read_count_next = read_count_q + {2'b00, pop};

  // The head entry is selected by a one-hot copy of the two low count bits.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_count_q      <= 3'd0;
      read_count_gray_q <= 3'd0;
      head_select_q     <= 4'b0001;
    end else if (read_clear) begin
      read_count_q      <= 3'd0;
      read_count_gray_q <= 3'd0;
      head_select_q     <= 4'b0001;
    end else begin
      read_count_q      <= read_count_next;
      read_count_gray_q <= read_count_next ^ (read_count_next >> 1);
      if (pop) begin
        head_select_q <= {head_select_q[2:0], head_select_q[3]};
      end
    end
  end

  always_comb begin
    head_data = '0;
    for (int k = 0; k < 4; k++) begin
      head_data = head_data | (entry_q[k] & {WIDTH{head_select_q[k]}});
    end
  end

  assign read_side_used = write_count_read_side_q - read_count_q;
  assign head_valid     = ~read_clear & (read_side_used != 3'd0) & (read_side_used <= 3'd4);

endmodule
