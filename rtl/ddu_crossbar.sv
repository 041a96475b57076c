// ============================================================================
// ddu_crossbar.sv : beat distribution into the eight ingress queues
// ============================================================================

module ddu_crossbar
  import ddu_pkg::*;
#(
  parameter int BEAT_COUNT_WIDTH = $clog2(LANES + 1)
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  input  logic                                          merged_valid,
  output logic                                          advance,
  input  logic [LANES-1:0][KEY_WIDTH-1:0]               merged_key,
  input  logic [LANES-1:0][BEAT_COUNT_WIDTH-1:0]        merged_count,
  input  logic [SLICES-1:0][LANES-1:0]                  merged_lane_mask,
  input  logic [SLICES-1:0]                             merged_present,
  input  logic [SLICES-1:0][BEAT_COUNT_WIDTH-1:0]       merged_need,
  input  logic                                          merged_last,

  output logic [SLICES-1:0]                             in_valid,
  input  logic [SLICES-1:0]                             in_ready,
  output logic [SLICES-1:0]                             in_is_key,
  output logic [SLICES-1:0][KEY_WIDTH-1:0]              in_key,
  output logic [SLICES-1:0][BANK_WIDTH-1:0]             in_bank,
  output logic [SLICES-1:0][ROW_WIDTH-1:0]              in_row,
  output logic [SLICES-1:0][COUNT_WIDTH-1:0]            in_count,
  output logic [SLICES-1:0][ENDS_WIDTH-1:0]             in_ends
);

  logic [SLICES-1:0] room_ok;

  // A beat moves into every queue that it has a part for in the same cycle,
  // or stalls whole. The room check compares registers only (the beat's
  // need, each queue's fill and read), so the tail compare stays local.
  assign advance = merged_valid && &(room_ok | ~merged_present);

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_queue
    ddu_ingress_queue #(
      .BEAT_COUNT_WIDTH (BEAT_COUNT_WIDTH)
    ) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .offer       (merged_valid),
      .write       (advance && merged_present[slice]),
      .write_mask  (merged_lane_mask[slice]),
      .write_key   (merged_key),
      .write_count (merged_count),
      .write_last  (merged_last),
      .write_need  (merged_need[slice]),
      .room_ok     (room_ok[slice]),
      .in_valid    (in_valid[slice]),
      .in_ready    (in_ready[slice]),
      .in_is_key   (in_is_key[slice]),
      .in_key      (in_key[slice]),
      .in_bank     (in_bank[slice]),
      .in_row      (in_row[slice]),
      .in_count    (in_count[slice]),
      .in_ends     (in_ends[slice])
    );
  end

endmodule
