// Two-entry register slice on one valid/ready channel.
module vre_axi_slice #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0][WIDTH-1:0] entry_data_q;
  logic                  write_q;
  logic                  read_q;
  logic                  empty_q;
  logic                  full_q;
  logic                  push;
  logic                  pop;

  // The entries stay put and a read pointer selects the output, so the
  // ready input from the pin loads only the pointer and the fill flags, not
  // every data flop.
  assign in_ready  = !full_q;
  assign out_valid = !empty_q;
  assign out_data  = entry_data_q[read_q];

  assign push = in_valid && !full_q;
  assign pop  = out_ready && !empty_q;

  // ENTRIES
  // The data flops are reset as well, so the AXI outputs are low in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_data_q <= '0;
    end else if (push) begin
      entry_data_q[write_q] <= in_data;
    end
  end

  // POINTERS AND FILL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      read_q  <= 1'b0;
      empty_q <= 1'b1;
      full_q  <= 1'b0;
    end else begin
      if (push) begin
        write_q <= !write_q;
      end
      if (pop) begin
        read_q <= !read_q;
      end
      if (push && !pop) begin
        empty_q <= 1'b0;
        full_q  <= !empty_q;
      end else if (pop && !push) begin
        full_q  <= 1'b0;
        empty_q <= !full_q;
      end
    end
  end

endmodule
