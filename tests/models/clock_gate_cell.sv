// ============================================================================
// clock_gate_cell.sv
// Model of the kit's clock gate for own simulations
// ============================================================================

// The sign-off command brings its own model of the kit cell. This one serves
// the project's own runs of the RTL (latency, elastic, four-state, probes).
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // Transparent while the clock is low, so the enable is taken before the
  // rising edge and held through the high phase.
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
