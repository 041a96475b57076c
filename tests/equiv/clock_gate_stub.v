// ============================================================================
// clock_gate_stub.v : black box of the ASAP7 clock gate for the equivalence
// check of the ingress queue (mk/equiv.mk)
// ============================================================================

// Ports only. The check turns every instance into ports of its module, so
// the gate's enable, clock and scan enable are compared as outputs and its
// gated clock is a free input; what the cell does inside does not enter.
(* blackbox *)
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
endmodule
