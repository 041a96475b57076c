// ============================================================================
// ddu_top.sv : distinct-key deduplicator top level
// ============================================================================

module ddu_top
  import ddu_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_rst_n,

  input  logic                           s_axis_tvalid,
  output logic                           s_axis_tready,
  input  logic [LANES*LANE_WIDTH-1:0]    s_axis_tdata,
  input  logic [LANES-1:0]               s_axis_tkeep,
  input  logic                           s_axis_tlast,

  output logic                           m_axis_tvalid,
  input  logic                           m_axis_tready,
  output logic [LANES*LANE_WIDTH-1:0]    m_axis_tdata,
  output logic [LANES-1:0]               m_axis_tkeep,
  output logic [LANES-1:0]               m_axis_tuser,
  output logic                           m_axis_tlast,

  input  logic                           cfg_clk,
  input  logic                           cfg_rst_n,
  input  logic                           cfg_si,
  output logic                           cfg_so,
  input  logic                           cfg_shift,
  input  logic                           cfg_capture,
  input  logic                           cfg_update,

  input  logic                           scan_en,
  input  logic                           test_mode,
  // The top's own chains are stitched after synthesis, so their inputs are
  // unused here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]         scan_out
);

  localparam int BEAT_COUNT_WIDTH  = $clog2(LANES + 1);
  // The sweep, the slice's accept and in_ready registers and two cycles of margin
  localparam int SWEEP_WAIT        = ROWS + 4;
  localparam int SWEEP_TIMER_WIDTH = $clog2(SWEEP_WAIT + 1);

  // Resets
  logic                                     core_reset_n;
  logic                                     cfg_reset_n;
  logic [SLICES-1:0]                        slice_reset_stage;
  logic [SLICES-1:0]                        slice_reset_registered;
  logic [SLICES-1:0]                        slice_core_rst_n;
  logic [SLICES-1:0]                        slice_cfg_registered;
  logic [SLICES-1:0]                        slice_cfg_rst_n;
  logic [SWEEP_TIMER_WIDTH-1:0]             sweep_timer;
  logic                                     sweep_done;
  logic                                     busy;

  // Configuration
  logic [TOP_CFG_WIDTH-1:0]                 top_config;
  logic [TOP_CFG_WIDTH-1:0]                 top_status;
  // The top's configuration is used as a level, so the update pulse is unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic                                     top_update;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLICES:0]                          ring;

  // Ingress
  logic                                     beat_valid;
  logic                                     beat_ready;
  logic [LANES-1:0][KEY_WIDTH-1:0]          beat_key;
  logic [LANES-1:0]                         beat_keep;
  logic                                     beat_last;
  logic [LANES-1:0][SLICE_WIDTH-1:0]        beat_slice;
  logic [LANES*(LANES-1)/2-1:0]             beat_same;

  logic                                     merged_valid;
  logic                                     advance;
  logic [LANES-1:0][KEY_WIDTH-1:0]          merged_key;
  logic [LANES-1:0][BEAT_COUNT_WIDTH-1:0]   merged_count;
  logic [SLICES-1:0][LANES-1:0]             merged_lane_mask;
  logic [SLICES-1:0]                        merged_present;
  logic [SLICES-1:0][BEAT_COUNT_WIDTH-1:0]  merged_need;
  logic                                     merged_last;

  // Slice inputs
  logic [SLICES-1:0]                        in_valid;
  logic [SLICES-1:0]                        in_ready;
  logic [SLICES-1:0]                        in_is_key;
  logic [SLICES-1:0][KEY_WIDTH-1:0]         in_key;
  logic [SLICES-1:0][BANK_WIDTH-1:0]        in_bank;
  logic [SLICES-1:0][ROW_WIDTH-1:0]         in_row;
  logic [SLICES-1:0][COUNT_WIDTH-1:0]       in_count;
  logic [SLICES-1:0][ENDS_WIDTH-1:0]        in_ends;

  // Slice outputs
  logic [SLICES-1:0]                        out_valid;
  logic [SLICES-1:0]                        out_is_key;
  logic [SLICES-1:0][KEY_WIDTH-1:0]         out_key;
  logic [SLICES-1:0]                        out_overflow;
  logic [SLICES-1:0][ENDS_WIDTH-1:0]        out_ends;
  logic [SLICES-1:0][RELEASE_WIDTH-1:0]     out_release;

  // Output queues
  logic [SLICES-1:0][RELEASE_WIDTH-1:0]              queue_remove;
  logic [SLICES-1:0][LANES-1:0][LANES-1:0]           queue_lane_select;
  logic [SLICES-1:0][LANES-1:0][KEY_WIDTH-1:0]       queue_lane_key;
  logic [SLICES-1:0][LANES-1:0]                      queue_lane_overflow;

  // ==========================================================================
  // Resets
  // ==========================================================================

  ddu_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  ddu_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_pin (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n     (cfg_reset_n)
  );

  // Two core stages and one cfg stage per slice, placed at the slice, keep
  // the reset fanout off the spine. Test mode passes the pin through.
  always_ff @(posedge core_clk) begin
    slice_reset_stage      <= {SLICES{core_reset_n}};
    slice_reset_registered <= slice_reset_stage;
  end

  always_ff @(posedge cfg_clk) begin
    slice_cfg_registered <= {SLICES{cfg_reset_n}};
  end

  assign slice_core_rst_n = test_mode ? {SLICES{core_reset_n}} : slice_reset_registered;
  assign slice_cfg_rst_n  = test_mode ? {SLICES{cfg_reset_n}} : slice_cfg_registered;

  // Clear sweep
  // Every slice sweeps its banks for exactly ROWS cycles after its reset
  // ends. Input opens on a timer rather than on in_ready, because a slice
  // disabled through the ring never raises in_ready.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !(&slice_core_rst_n)) begin
      sweep_timer <= '0;
    end else if (!sweep_done) begin
      sweep_timer <= sweep_timer + SWEEP_TIMER_WIDTH'(1);
    end
  end

  assign sweep_done = sweep_timer == SWEEP_TIMER_WIDTH'(SWEEP_WAIT);

  // Busy status
  // Registered because it crosses to cfg_clk, where a glitch of the compare
  // could be sampled. It falls one cycle after sweep_done rises, on the edge
  // at which s_axis_tready can first rise.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !(&slice_core_rst_n)) begin
      busy <= 1'b1;
    end else begin
      busy <= !sweep_done;
    end
  end

  // ==========================================================================
  // Configuration ring
  // ==========================================================================

  always_comb begin
    top_status               = '0;
    top_status[STATUS_BUSY]  = busy;
  end

  ddu_ring_segment #(
    .WIDTH          (TOP_CFG_WIDTH),
    .CONFIG_DEFAULT (TOP_CONFIG_DEFAULT),
    .COMMAND_MASK   (TOP_COMMAND_MASK)
  ) u_ring_segment (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_reset_n),
    .cfg_si      (cfg_si),
    .cfg_so      (ring[0]),
    .cfg_shift   (cfg_shift),
    .cfg_capture (cfg_capture),
    .cfg_update  (cfg_update),
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .core_config (top_config),
    .core_update (top_update),
    .core_status (top_status)
  );

  assign cfg_so = ring[SLICES];

  // ==========================================================================
  // Ingress
  // ==========================================================================

  ddu_ingress u_ingress (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .accept_enable (top_config[CFG_ENABLE] && sweep_done),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_key      (beat_key),
    .beat_keep     (beat_keep),
    .beat_last     (beat_last),
    .beat_slice    (beat_slice),
    .beat_same     (beat_same)
  );

  ddu_beat_merge #(
    .BEAT_COUNT_WIDTH (BEAT_COUNT_WIDTH)
  ) u_beat_merge (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_key         (beat_key),
    .beat_keep        (beat_keep),
    .beat_last        (beat_last),
    .beat_slice       (beat_slice),
    .beat_same        (beat_same),
    .merged_valid     (merged_valid),
    .advance          (advance),
    .merged_key       (merged_key),
    .merged_count     (merged_count),
    .merged_lane_mask (merged_lane_mask),
    .merged_present   (merged_present),
    .merged_need      (merged_need),
    .merged_last      (merged_last)
  );

  ddu_crossbar #(
    .BEAT_COUNT_WIDTH (BEAT_COUNT_WIDTH)
  ) u_crossbar (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .merged_valid     (merged_valid),
    .advance          (advance),
    .merged_key       (merged_key),
    .merged_count     (merged_count),
    .merged_lane_mask (merged_lane_mask),
    .merged_present   (merged_present),
    .merged_need      (merged_need),
    .merged_last      (merged_last),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_is_key        (in_is_key),
    .in_key           (in_key),
    .in_bank          (in_bank),
    .in_row           (in_row),
    .in_count         (in_count),
    .in_ends          (in_ends)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  // The top's own chains are stitched after synthesis
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  ddu_slice u_slice_0 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_core_rst_n[0]),
    .in_valid     (in_valid[0]),
    .in_ready     (in_ready[0]),
    .in_is_key    (in_is_key[0]),
    .in_key       (in_key[0]),
    .in_bank      (in_bank[0]),
    .in_row       (in_row[0]),
    .in_count     (in_count[0]),
    .in_ends      (in_ends[0]),
    .out_valid    (out_valid[0]),
    .out_is_key   (out_is_key[0]),
    .out_key      (out_key[0]),
    .out_overflow (out_overflow[0]),
    .out_ends     (out_ends[0]),
    .out_release  (out_release[0]),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (slice_cfg_rst_n[0]),
    .cfg_si       (ring[0]),
    .cfg_so       (ring[1]),
    .cfg_shift    (cfg_shift),
    .cfg_capture  (cfg_capture),
    .cfg_update   (cfg_update),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3 +: SLICE_SCAN_CHAINS]),
    .scan_out     (scan_out[3 +: SLICE_SCAN_CHAINS])
  );

  ddu_slice u_slice_1 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_core_rst_n[1]),
    .in_valid     (in_valid[1]),
    .in_ready     (in_ready[1]),
    .in_is_key    (in_is_key[1]),
    .in_key       (in_key[1]),
    .in_bank      (in_bank[1]),
    .in_row       (in_row[1]),
    .in_count     (in_count[1]),
    .in_ends      (in_ends[1]),
    .out_valid    (out_valid[1]),
    .out_is_key   (out_is_key[1]),
    .out_key      (out_key[1]),
    .out_overflow (out_overflow[1]),
    .out_ends     (out_ends[1]),
    .out_release  (out_release[1]),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (slice_cfg_rst_n[1]),
    .cfg_si       (ring[1]),
    .cfg_so       (ring[2]),
    .cfg_shift    (cfg_shift),
    .cfg_capture  (cfg_capture),
    .cfg_update   (cfg_update),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[6 +: SLICE_SCAN_CHAINS]),
    .scan_out     (scan_out[6 +: SLICE_SCAN_CHAINS])
  );

  ddu_slice u_slice_2 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_core_rst_n[2]),
    .in_valid     (in_valid[2]),
    .in_ready     (in_ready[2]),
    .in_is_key    (in_is_key[2]),
    .in_key       (in_key[2]),
    .in_bank      (in_bank[2]),
    .in_row       (in_row[2]),
    .in_count     (in_count[2]),
    .in_ends      (in_ends[2]),
    .out_valid    (out_valid[2]),
    .out_is_key   (out_is_key[2]),
    .out_key      (out_key[2]),
    .out_overflow (out_overflow[2]),
    .out_ends     (out_ends[2]),
    .out_release  (out_release[2]),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (slice_cfg_rst_n[2]),
    .cfg_si       (ring[2]),
    .cfg_so       (ring[3]),
    .cfg_shift    (cfg_shift),
    .cfg_capture  (cfg_capture),
    .cfg_update   (cfg_update),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[9 +: SLICE_SCAN_CHAINS]),
    .scan_out     (scan_out[9 +: SLICE_SCAN_CHAINS])
  );

  ddu_slice u_slice_3 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_core_rst_n[3]),
    .in_valid     (in_valid[3]),
    .in_ready     (in_ready[3]),
    .in_is_key    (in_is_key[3]),
    .in_key       (in_key[3]),
    .in_bank      (in_bank[3]),
    .in_row       (in_row[3]),
    .in_count     (in_count[3]),
    .in_ends      (in_ends[3]),
    .out_valid    (out_valid[3]),
    .out_is_key   (out_is_key[3]),
    .out_key      (out_key[3]),
    .out_overflow (out_overflow[3]),
    .out_ends     (out_ends[3]),
    .out_release  (out_release[3]),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (slice_cfg_rst_n[3]),
    .cfg_si       (ring[3]),
    .cfg_so       (ring[4]),
    .cfg_shift    (cfg_shift),
    .cfg_capture  (cfg_capture),
    .cfg_update   (cfg_update),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[12 +: SLICE_SCAN_CHAINS]),
    .scan_out     (scan_out[12 +: SLICE_SCAN_CHAINS])
  );

  ddu_slice u_slice_4 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_core_rst_n[4]),
    .in_valid     (in_valid[4]),
    .in_ready     (in_ready[4]),
    .in_is_key    (in_is_key[4]),
    .in_key       (in_key[4]),
    .in_bank      (in_bank[4]),
    .in_row       (in_row[4]),
    .in_count     (in_count[4]),
    .in_ends      (in_ends[4]),
    .out_valid    (out_valid[4]),
    .out_is_key   (out_is_key[4]),
    .out_key      (out_key[4]),
    .out_overflow (out_overflow[4]),
    .out_ends     (out_ends[4]),
    .out_release  (out_release[4]),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (slice_cfg_rst_n[4]),
    .cfg_si       (ring[4]),
    .cfg_so       (ring[5]),
    .cfg_shift    (cfg_shift),
    .cfg_capture  (cfg_capture),
    .cfg_update   (cfg_update),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15 +: SLICE_SCAN_CHAINS]),
    .scan_out     (scan_out[15 +: SLICE_SCAN_CHAINS])
  );

  ddu_slice u_slice_5 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_core_rst_n[5]),
    .in_valid     (in_valid[5]),
    .in_ready     (in_ready[5]),
    .in_is_key    (in_is_key[5]),
    .in_key       (in_key[5]),
    .in_bank      (in_bank[5]),
    .in_row       (in_row[5]),
    .in_count     (in_count[5]),
    .in_ends      (in_ends[5]),
    .out_valid    (out_valid[5]),
    .out_is_key   (out_is_key[5]),
    .out_key      (out_key[5]),
    .out_overflow (out_overflow[5]),
    .out_ends     (out_ends[5]),
    .out_release  (out_release[5]),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (slice_cfg_rst_n[5]),
    .cfg_si       (ring[5]),
    .cfg_so       (ring[6]),
    .cfg_shift    (cfg_shift),
    .cfg_capture  (cfg_capture),
    .cfg_update   (cfg_update),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[18 +: SLICE_SCAN_CHAINS]),
    .scan_out     (scan_out[18 +: SLICE_SCAN_CHAINS])
  );

  ddu_slice u_slice_6 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_core_rst_n[6]),
    .in_valid     (in_valid[6]),
    .in_ready     (in_ready[6]),
    .in_is_key    (in_is_key[6]),
    .in_key       (in_key[6]),
    .in_bank      (in_bank[6]),
    .in_row       (in_row[6]),
    .in_count     (in_count[6]),
    .in_ends      (in_ends[6]),
    .out_valid    (out_valid[6]),
    .out_is_key   (out_is_key[6]),
    .out_key      (out_key[6]),
    .out_overflow (out_overflow[6]),
    .out_ends     (out_ends[6]),
    .out_release  (out_release[6]),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (slice_cfg_rst_n[6]),
    .cfg_si       (ring[6]),
    .cfg_so       (ring[7]),
    .cfg_shift    (cfg_shift),
    .cfg_capture  (cfg_capture),
    .cfg_update   (cfg_update),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[21 +: SLICE_SCAN_CHAINS]),
    .scan_out     (scan_out[21 +: SLICE_SCAN_CHAINS])
  );

  ddu_slice u_slice_7 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_core_rst_n[7]),
    .in_valid     (in_valid[7]),
    .in_ready     (in_ready[7]),
    .in_is_key    (in_is_key[7]),
    .in_key       (in_key[7]),
    .in_bank      (in_bank[7]),
    .in_row       (in_row[7]),
    .in_count     (in_count[7]),
    .in_ends      (in_ends[7]),
    .out_valid    (out_valid[7]),
    .out_is_key   (out_is_key[7]),
    .out_key      (out_key[7]),
    .out_overflow (out_overflow[7]),
    .out_ends     (out_ends[7]),
    .out_release  (out_release[7]),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (slice_cfg_rst_n[7]),
    .cfg_si       (ring[7]),
    .cfg_so       (ring[8]),
    .cfg_shift    (cfg_shift),
    .cfg_capture  (cfg_capture),
    .cfg_update   (cfg_update),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[24 +: SLICE_SCAN_CHAINS]),
    .scan_out     (scan_out[24 +: SLICE_SCAN_CHAINS])
  );

  // ==========================================================================
  // Output queues and merger
  // ==========================================================================

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_output_queue
    ddu_output_queue #(
      .WINDOW (LANES)
    ) u_output_queue (
      .clk           (core_clk),
      .rst_n         (core_reset_n),
      .scan_en       (scan_en),
      .out_valid     (out_valid[slice]),
      .out_key       (out_key[slice]),
      .out_overflow  (out_overflow[slice]),
      .out_release   (out_release[slice]),
      .remove        (queue_remove[slice]),
      .lane_select   (queue_lane_select[slice]),
      .lane_key      (queue_lane_key[slice]),
      .lane_overflow (queue_lane_overflow[slice])
    );
  end

  ddu_merger #(
    .WINDOW (LANES)
  ) u_merger (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .out_valid           (out_valid),
    .out_is_key          (out_is_key),
    .out_ends            (out_ends),
    .queue_remove        (queue_remove),
    .queue_lane_select   (queue_lane_select),
    .queue_lane_key      (queue_lane_key),
    .queue_lane_overflow (queue_lane_overflow),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tkeep        (m_axis_tkeep),
    .m_axis_tuser        (m_axis_tuser),
    .m_axis_tlast        (m_axis_tlast)
  );

endmodule
