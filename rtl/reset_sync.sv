// ============================================================================
// reset_sync.sv
// Reset synchronizer, active-low in and out
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // The raw reset only feeds this chain, so assertion and release are both
  // seen two clock edges after the pin changes.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = stage2;

endmodule
