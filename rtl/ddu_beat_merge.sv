// ============================================================================
// ddu_beat_merge.sv : within-beat merge stage
// ============================================================================

module ddu_beat_merge
  import ddu_pkg::*;
#(
  parameter int BEAT_COUNT_WIDTH = $clog2(LANES + 1),
  parameter int PAIRS            = LANES * (LANES - 1) / 2
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  input  logic                                          beat_valid,
  output logic                                          beat_ready,
  input  logic [LANES-1:0][KEY_WIDTH-1:0]               beat_key,
  input  logic [LANES-1:0]                              beat_keep,
  input  logic                                          beat_last,
  input  logic [LANES-1:0][SLICE_WIDTH-1:0]             beat_slice,
  input  logic [PAIRS-1:0]                              beat_same,

  output logic                                          merged_valid,
  input  logic                                          advance,
  output logic [LANES-1:0][KEY_WIDTH-1:0]               merged_key,
  output logic [LANES-1:0][BEAT_COUNT_WIDTH-1:0]        merged_count,
  output logic [SLICES-1:0][LANES-1:0]                  merged_lane_mask,
  output logic [SLICES-1:0]                             merged_present,
  output logic [SLICES-1:0][BEAT_COUNT_WIDTH-1:0]       merged_need,
  output logic                                          merged_last
);

  logic [LANES-1:0][LANES-1:0]            same_key;
  logic [LANES-1:0]                       lane_kept;
  logic [LANES-1:0][BEAT_COUNT_WIDTH-1:0] lane_count;
  logic [SLICES-1:0][LANES-1:0]           lane_mask;
  logic [SLICES-1:0]                      slice_present;
  logic [SLICES-1:0][BEAT_COUNT_WIDTH-1:0] slice_need;
  logic                                   load;
  logic                                   stage_clk;

  // ==========================================================================
  // Within-beat merge
  // ==========================================================================

  // same_key[i][j] is set for i < j when both lanes are kept and equal. The
  // ingress supplies the key equalities and slice fields with the beat.
  for (genvar first = 0; first < LANES; first++) begin : g_pair_first
    for (genvar second = 0; second < LANES; second++) begin : g_pair_second
      if (second > first) begin : g_upper
        localparam int PAIR = first * LANES - first * (first + 1) / 2 + second - first - 1;
        assign same_key[first][second] = beat_keep[first] && beat_keep[second] && beat_same[PAIR];
      end else begin : g_lower
        assign same_key[first][second] = 1'b0;
      end
    end
  end

  // The first lane of each key stays and counts the later copies
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [LANES-1:0] earlier_copy;
    logic [LANES-1:0] later_copy;

    for (genvar other = 0; other < LANES; other++) begin : g_other
      assign earlier_copy[other] = other < lane && same_key[other][lane];
      assign later_copy[other]   = other > lane && same_key[lane][other];
    end

    assign lane_kept[lane]  = beat_keep[lane] && earlier_copy == '0;
    assign lane_count[lane] = BEAT_COUNT_WIDTH'(1) + BEAT_COUNT_WIDTH'($countones(later_copy));
  end

  // Lanes per slice
  // The need counts every kept key, and the marker for a batch end with no
  // key, as a new entry. Tail merges can only lower it.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_mask
      assign lane_mask[slice][lane] = lane_kept[lane] && beat_slice[lane] == SLICE_WIDTH'(slice);
    end

    assign slice_present[slice] = beat_last || |lane_mask[slice];
    assign slice_need[slice]    = beat_last && lane_mask[slice] == '0 ? BEAT_COUNT_WIDTH'(1)
                                                                      : BEAT_COUNT_WIDTH'($countones(lane_mask[slice]));
  end

  // ==========================================================================
  // Stage register
  // ==========================================================================

  assign beat_ready = !merged_valid || advance;
  assign load       = beat_valid && beat_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
    end else if (load) begin
      merged_valid <= 1'b1;
    end else if (advance) begin
      merged_valid <= 1'b0;
    end
  end

  ddu_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    merged_key       <= beat_key;
    merged_count     <= lane_count;
    merged_lane_mask <= lane_mask;
    merged_present   <= slice_present;
    merged_need      <= slice_need;
    merged_last      <= beat_last;
  end

endmodule
