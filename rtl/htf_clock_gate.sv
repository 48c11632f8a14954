// Latch-based clock gate, test enable forces the clock on
//
// Every caller whose gated registers have a reset keeps the enable high while that
// reset is asserted. A reset that is low from power-up has no falling edge, so the
// gated registers would otherwise keep their start values in a two-state simulation.
module htf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_gate (
    .CLK(clk),
    .GATE(enable),
    .SCE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
