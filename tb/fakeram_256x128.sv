// ============================================================================
// fakeram_256x128.sv : behavioural model of the 256 x 128 bank SRAM
// ============================================================================

`timescale 1ns/1ps

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];

  // A write replaces the word and returns the old one. With ce_in low the
  // macro's read data is unknown, so the model inverts it to expose any use.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= ~rd_out;
    end
  end

endmodule
