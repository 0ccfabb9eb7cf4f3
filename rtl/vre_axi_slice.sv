// Two-entry register slice on one valid/ready channel.
module vre_axi_slice #(
  parameter int WIDTH = 64,
  parameter bit GATED = 1'b0             // a clock gate for each entry
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int LANES = (WIDTH + 7) / 8;

  logic [1:0][WIDTH-1:0] entry_data_q;
  logic                  write_q;
  logic [LANES-1:0]      lane_read_q;
  logic                  empty_q;
  logic                  full_q;
  logic                  push;
  logic                  pop;

  // The entries stay put and a read pointer selects the output, so the
  // ready input from the pin loads only the pointers and the fill flags, not
  // every data flop. Each lane of eight bits has its own copy of the read
  // pointer, so that no select net fans out to the whole bus.
  assign in_ready  = !full_q;
  assign out_valid = !empty_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int LOW  = 8 * lane;
    localparam int HIGH = (8 * lane + 7 < WIDTH) ? 8 * lane + 7 : WIDTH - 1;

    assign out_data[HIGH:LOW] = lane_read_q[lane] ? entry_data_q[1][HIGH:LOW] : entry_data_q[0][HIGH:LOW];

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_read_q[lane] <= 1'b0;
      end else if (pop) begin
        lane_read_q[lane] <= !lane_read_q[lane];
      end
    end
  end

  assign push = in_valid && !full_q;
  assign pop  = out_ready && !empty_q;

  // ENTRIES
  // The data flops are reset as well, so the AXI outputs are low in reset.
  if (GATED) begin : g_gated
    for (genvar i = 0; i < 2; i++) begin : g_entry
      logic             entry_clock;
      logic [WIDTH-1:0] data_q;

      vre_clock_gate u_gate (
        .clk         (clk),
        .enable      ((push && write_q == 1'(i)) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock or negedge rst_n) begin
        if (!rst_n) begin
          data_q <= '0;
        end else begin
          data_q <= in_data;
        end
      end

      assign entry_data_q[i] = data_q;
    end
  end else begin : g_plain
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_data_q <= '0;
      end else if (push) begin
        entry_data_q[write_q] <= in_data;
      end
    end
  end

  // POINTERS AND FILL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      empty_q <= 1'b1;
      full_q  <= 1'b0;
    end else begin
      if (push) begin
        write_q <= !write_q;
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
