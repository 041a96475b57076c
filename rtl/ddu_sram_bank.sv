// ============================================================================
// ddu_sram_bank.sv : 256 x 128 single-port bank SRAM wrapper
// ============================================================================

module ddu_sram_bank (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Read data is valid in the cycle after an enabled access and undefined otherwise
  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
