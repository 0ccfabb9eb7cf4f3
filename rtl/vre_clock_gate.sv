// Integrated clock gate from the standard cell library.
// A register behind a gate that also has an asynchronous reset gets its gate
// enabled while that reset is asserted. In silicon the reset pin alone holds
// the register. In simulation its always block runs only on an edge of the
// reset, and a reset synchronizer whose random start value is already 0 gives
// none, so the register takes its reset at the clock edges instead.
module vre_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gated_clk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (test_enable)
  );

endmodule
