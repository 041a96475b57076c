// ============================================================================
// ddu_bank_port.sv : bank SRAM with its port select
// ============================================================================

module ddu_bank_port
  import ddu_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  test_mode,

  input  logic                  bist_busy,
  input  logic                  bist_enable,
  input  logic                  bist_write,
  input  logic [ROW_WIDTH-1:0]  bist_address,
  input  logic [WORD_WIDTH-1:0] bist_write_data,

  input  logic                  write,
  input  logic [ROW_WIDTH-1:0]  write_row,
  input  logic [WORD_WIDTH-1:0] write_data,

  input  logic                  read,
  input  logic [ROW_WIDTH-1:0]  read_row,

  output logic [WORD_WIDTH-1:0] read_data
);

  logic                  enable;
  logic                  ram_write;
  logic [ROW_WIDTH-1:0]  address;
  logic [WORD_WIDTH-1:0] data;

  // Port select
  // BIST owns the port while it runs. Otherwise a write-back has priority
  // and the read of the same cycle waits in the bank request register.
  always_comb begin
    if (bist_busy) begin
      enable    = bist_enable;
      ram_write = bist_write;
      address   = bist_address;
      data      = bist_write_data;
    end else begin
      enable    = write || read;
      ram_write = write;
      address   = write ? write_row : read_row;
      data      = write_data;
    end
  end

  // Shift never writes a bank
  ddu_sram_bank u_bank (
    .clk        (clk),
    .enable     (enable && !(test_mode && scan_en)),
    .write      (ram_write),
    .address    (address),
    .write_data (data),
    .read_data  (read_data)
  );

endmodule
