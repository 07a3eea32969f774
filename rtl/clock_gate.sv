// ============================================================================
// clock_gate.sv
// Integrated clock gate of the kit
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit cell is instantiated rather than written as a latch, because a
  // behavioural latch and the cell's own model disagree in simulation on
  // which enable value the rising edge takes.
  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
