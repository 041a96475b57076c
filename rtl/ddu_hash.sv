// ============================================================================
// ddu_hash.sv : XOR fold of one key, one field
// ============================================================================

module ddu_hash
  import ddu_pkg::*;
#(
  parameter int FIELD_LSB   = SLICE_LSB,
  parameter int FIELD_WIDTH = SLICE_WIDTH
) (
  input  logic [KEY_WIDTH-1:0]   key,
  output logic [FIELD_WIDTH-1:0] field
);

  always_comb begin
    field = '0;
    for (int bit_index = 0; bit_index < KEY_WIDTH; bit_index++) begin
      if (bit_index % HASH_WIDTH >= FIELD_LSB && bit_index % HASH_WIDTH < FIELD_LSB + FIELD_WIDTH) begin
        field[bit_index % HASH_WIDTH - FIELD_LSB] = field[bit_index % HASH_WIDTH - FIELD_LSB] ^ key[bit_index];
      end
    end
  end

endmodule
