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

  logic             main_valid_q;
  logic [WIDTH-1:0] main_data_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             main_load;
  logic             skid_load;

  assign in_ready  = !skid_valid_q;
  assign out_valid = main_valid_q;
  assign out_data  = main_data_q;

  assign main_load = !main_valid_q || out_ready;
  assign skid_load = in_valid && !skid_valid_q && !main_load;

  // MAIN STAGE
  // The data flops are reset as well, so the AXI outputs are low in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      main_data_q  <= '0;
    end else if (main_load) begin
      main_valid_q <= skid_valid_q || in_valid;
      main_data_q  <= skid_valid_q ? skid_data_q : in_data;
    end
  end

  // SKID STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
      skid_data_q  <= '0;
    end else if (main_load) begin
      skid_valid_q <= 1'b0;
    end else if (skid_load) begin
      skid_valid_q <= 1'b1;
      skid_data_q  <= in_data;
    end
  end

endmodule
