// ============================================================================
// ddu_reset_sync.sv : reset pin synchronizer with scan bypass
// ============================================================================

module ddu_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n
);

  logic rst_n_synced;
  logic rst_n_registered;

  // Both edges synchronized
  ddu_sync u_sync (
    .clk (clk),
    .d   (rst_n_pin),
    .q   (rst_n_synced)
  );

  always_ff @(posedge clk) begin
    rst_n_registered <= rst_n_synced;
  end

  // The pin drives the reset directly in test mode, so the tester controls it
  // during scan.
  assign rst_n = test_mode ? rst_n_pin : rst_n_registered;

endmodule
