// ============================================================================
// clock_gate_model.v : zero-delay models of the ASAP7 clock gates
// ============================================================================

// The Liberty describes these cells by a state table, which read_liberty
// does not model, so the latch and the AND gate are written out here.
// Synthesis maps to ICGx1; the top's clock tree stage turns each of its
// gates into ICGx3 of the same behaviour.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx3_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
