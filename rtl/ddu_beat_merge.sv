// ============================================================================
// ddu_beat_merge.sv : hash and within-beat merge stage
// ============================================================================

module ddu_beat_merge
  import ddu_pkg::*;
#(
  parameter int BEAT_COUNT_WIDTH = $clog2(LANES + 1)
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  input  logic                                          beat_valid,
  output logic                                          beat_ready,
  input  logic [LANES-1:0][KEY_WIDTH-1:0]               beat_key,
  input  logic [LANES-1:0]                              beat_keep,
  input  logic                                          beat_last,

  output logic                                          merged_valid,
  input  logic                                          advance,
  output logic [LANES-1:0][KEY_WIDTH-1:0]               merged_key,
  output logic [LANES-1:0][BEAT_COUNT_WIDTH-1:0]        merged_count,
  output logic [SLICES-1:0][LANES-1:0]                  merged_lane_mask,
  output logic [SLICES-1:0]                             merged_present,
  output logic [SLICES-1:0][BEAT_COUNT_WIDTH-1:0]       merged_need,
  output logic                                          merged_last
);

  logic [LANES-1:0][SLICE_WIDTH-1:0]      lane_slice;
  logic [LANES-1:0][LANES-1:0]            same_key;
  logic [LANES-1:0]                       lane_kept;
  logic [LANES-1:0][BEAT_COUNT_WIDTH-1:0] lane_count;
  logic [SLICES-1:0][LANES-1:0]           lane_mask;
  logic [SLICES-1:0]                      slice_present;
  logic [SLICES-1:0][BEAT_COUNT_WIDTH-1:0] slice_need;
  logic                                   load;
  logic                                   stage_clk;

  // ==========================================================================
  // Hash
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hash
    ddu_hash #(
      .FIELD_LSB   (SLICE_LSB),
      .FIELD_WIDTH (SLICE_WIDTH)
    ) u_hash (
      .key   (beat_key[lane]),
      .field (lane_slice[lane])
    );
  end

  // ==========================================================================
  // Within-beat merge
  // ==========================================================================

  // same_key[i][j] is set for i < j when both lanes are kept and equal
  always_comb begin
    same_key = '0;
    for (int first = 0; first < LANES; first++) begin
      for (int second = first + 1; second < LANES; second++) begin
        same_key[first][second] = beat_keep[first] && beat_keep[second]
                                  && beat_key[first] == beat_key[second];
      end
    end
  end

  // The first lane of each key stays and counts the later copies
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_kept[lane]  = beat_keep[lane];
      lane_count[lane] = BEAT_COUNT_WIDTH'(1);
      for (int other = 0; other < LANES; other++) begin
        if (other < lane && same_key[other][lane]) begin
          lane_kept[lane] = 1'b0;
        end
        if (other > lane && same_key[lane][other]) begin
          lane_count[lane] = lane_count[lane] + BEAT_COUNT_WIDTH'(1);
        end
      end
    end
  end

  // Lanes per slice
  // The need counts every kept key, and the marker for a batch end with no
  // key, as a new entry. Tail merges can only lower it.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_need[slice] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_mask[slice][lane] = lane_kept[lane] && lane_slice[lane] == SLICE_WIDTH'(slice);
        slice_need[slice]      = slice_need[slice] + BEAT_COUNT_WIDTH'(lane_mask[slice][lane]);
      end
      slice_present[slice] = beat_last || |lane_mask[slice];
      if (beat_last && lane_mask[slice] == '0) begin
        slice_need[slice] = BEAT_COUNT_WIDTH'(1);
      end
    end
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
