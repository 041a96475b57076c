// ============================================================================
// ddu_ingress.sv : input register and three-beat skid buffer
// ============================================================================

module ddu_ingress
  import ddu_pkg::*;
#(
  parameter int PAIRS = LANES * (LANES - 1) / 2
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                accept_enable,

  input  logic                                s_axis_tvalid,
  output logic                                s_axis_tready,
  // Key bits 63:56 of each lane are ignored on input
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES*LANE_WIDTH-1:0]         s_axis_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES-1:0]                    s_axis_tkeep,
  input  logic                                s_axis_tlast,

  output logic                                beat_valid,
  input  logic                                beat_ready,
  output logic [LANES-1:0][KEY_WIDTH-1:0]     beat_key,
  output logic [LANES-1:0]                    beat_keep,
  output logic                                beat_last,
  output logic [LANES-1:0][SLICE_WIDTH-1:0]   beat_slice,
  output logic [PAIRS-1:0]                    beat_same
);

  localparam int SKID_DEPTH = 3;
  localparam int DATA_WIDTH = LANES * KEY_WIDTH + LANES + 1;
  localparam int BEAT_WIDTH = DATA_WIDTH + LANES * SLICE_WIDTH + PAIRS;

  logic                  input_valid;
  logic [BEAT_WIDTH-1:0] input_beat;
  logic                  input_clk;

  logic [BEAT_WIDTH-1:0] skid_beat [SKID_DEPTH];
  logic [SKID_DEPTH-1:0] skid_clk;
  logic [1:0]            skid_count;
  logic [1:0]            skid_read;
  logic [1:0]            skid_write;

  logic                  skid_empty;
  logic                  take;
  logic                  take_direct;
  logic                  skid_pop;
  logic                  skid_push;
  logic                  input_leaves;
  logic [1:0]            skid_count_next;
  logic [2:0]            occupancy_bound;
  logic [BEAT_WIDTH-1:0] head_beat;
  logic [DATA_WIDTH-1:0] port_beat;
  logic [DATA_WIDTH-1:0] input_data;
  logic [LANES-1:0][SLICE_WIDTH-1:0] input_slice;
  logic [PAIRS-1:0]      input_same;

  // ==========================================================================
  // Input register
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_port_lane
    assign port_beat[lane*KEY_WIDTH +: KEY_WIDTH] = s_axis_tdata[lane*LANE_WIDTH +: KEY_WIDTH];
  end

  assign port_beat[LANES*KEY_WIDTH +: LANES] = s_axis_tkeep;
  assign port_beat[DATA_WIDTH-1]             = s_axis_tlast;

  // The data register loads in every cycle with TREADY high. TREADY is only
  // high when the beat already held here leaves in the same cycle.
  ddu_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (s_axis_tready),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= port_beat;
  end

  // ==========================================================================
  // Slice fields and lane equalities
  // ==========================================================================

  // Worked out on the input register and carried with the beat through the
  // skid buffer, so the skid read select only steers 18 bits into the
  // within-beat merge rather than feeding its 56-bit compares
  for (genvar lane = 0; lane < LANES; lane++) begin : g_hash
    ddu_hash #(
      .FIELD_LSB   (SLICE_LSB),
      .FIELD_WIDTH (SLICE_WIDTH)
    ) u_hash (
      .key   (input_data[lane*KEY_WIDTH +: KEY_WIDTH]),
      .field (input_slice[lane])
    );
  end

  // Pair order: (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  for (genvar first = 0; first < LANES; first++) begin : g_pair_first
    for (genvar second = first + 1; second < LANES; second++) begin : g_pair_second
      localparam int PAIR = first * LANES - first * (first + 1) / 2 + second - first - 1;
      assign input_same[PAIR] = input_data[first*KEY_WIDTH +: KEY_WIDTH]
                                == input_data[second*KEY_WIDTH +: KEY_WIDTH];
    end
  end

  assign input_beat = {input_same, input_slice, input_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= (s_axis_tvalid && s_axis_tready) || (input_valid && !input_leaves);
    end
  end

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  assign skid_empty   = skid_count == 2'd0;
  assign beat_valid   = input_valid || !skid_empty;
  assign take         = beat_valid && beat_ready;
  assign take_direct  = take && skid_empty;
  assign skid_pop     = take && !skid_empty;
  assign skid_push    = input_valid && !take_direct && (skid_count != 2'(SKID_DEPTH) || skid_pop);
  assign input_leaves = take_direct || skid_push;

  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    ddu_clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (skid_push && skid_write == 2'(entry)),
      .scan_en   (scan_en),
      .gated_clk (skid_clk[entry])
    );

    logic [BEAT_WIDTH-1:0] stored_beat;

    always_ff @(posedge skid_clk[entry]) begin
      stored_beat <= input_beat;
    end

    assign skid_beat[entry] = stored_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_read  <= 2'd0;
      skid_write <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_pop) begin
        skid_read <= skid_read == 2'(SKID_DEPTH - 1) ? 2'd0 : skid_read + 2'd1;
      end
      if (skid_push) begin
        skid_write <= skid_write == 2'(SKID_DEPTH - 1) ? 2'd0 : skid_write + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Beat to the hash stage
  // ==========================================================================

  always_comb begin
    head_beat = input_beat;
    for (int entry = 0; entry < SKID_DEPTH; entry++) begin
      if (!skid_empty && skid_read == 2'(entry)) begin
        head_beat = skid_beat[entry];
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign beat_key[lane]   = head_beat[lane*KEY_WIDTH +: KEY_WIDTH];
    assign beat_slice[lane] = head_beat[DATA_WIDTH + lane*SLICE_WIDTH +: SLICE_WIDTH];
  end

  assign beat_keep = head_beat[LANES*KEY_WIDTH +: LANES];
  assign beat_last = head_beat[DATA_WIDTH-1];
  assign beat_same = head_beat[BEAT_WIDTH-1 -: PAIRS];

  // ==========================================================================
  // TREADY
  // ==========================================================================

  // TVALID is left out of the bound to keep the port off this path. With
  // TREADY high a beat is counted as arriving whether or not it comes.
  assign occupancy_bound = (s_axis_tready ? 3'd1 : 3'(input_valid && !input_leaves))
                           + 3'(skid_count_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= accept_enable && occupancy_bound <= 3'(SKID_DEPTH);
    end
  end

endmodule
