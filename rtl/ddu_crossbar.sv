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

  localparam int CREDIT_WIDTH_QUEUE = $clog2(INGRESS_DEPTH + 1);

  logic [SLICES-1:0][CREDIT_WIDTH_QUEUE-1:0] credit;
  logic [SLICES-1:0]                         credit_ok;
  logic [SLICES-1:0]                         marker_risk;
  logic [SLICES-1:0]                         reserve;
  logic [SLICES-1:0][BEAT_COUNT_WIDTH-1:0]   need;
  logic [SLICES-1:0]                         read;
  logic [SLICES-1:0]                         end_absorbed;
  logic [SLICES-1:0]                         returned;
  logic [LANES-1:0][KEY_WIDTH-1:0]           write_key;
  logic [LANES-1:0][BEAT_COUNT_WIDTH-1:0]    write_count;
  logic                                      write_clk;

  // ==========================================================================
  // Credits
  // ==========================================================================

  // Each queue's free entries are counted here against the beat's need. A
  // beat moves on when every queue that it has a part for holds enough
  // credit, so the decision uses registers next to it only. The queues
  // return their credits from registers or from the read.
  // A batch end without a key for a queue reserves a marker place only while
  // that queue's registered marker_risk is set
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_credit
    logic risk;

    always_ff @(posedge clk) begin
      risk <= marker_risk[slice];
    end

    assign reserve[slice]   = merged_lane_mask[slice] == '0 && risk;
    assign need[slice]      = merged_lane_mask[slice] == '0 ? BEAT_COUNT_WIDTH'(risk) : merged_need[slice];
    assign credit_ok[slice] = CREDIT_WIDTH_QUEUE'(need[slice]) <= credit[slice];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[slice] <= CREDIT_WIDTH_QUEUE'(INGRESS_DEPTH);
      end else begin
        credit[slice] <= credit[slice] + CREDIT_WIDTH_QUEUE'(read[slice]) + CREDIT_WIDTH_QUEUE'(end_absorbed[slice])
                         + CREDIT_WIDTH_QUEUE'(returned[slice])
                         - (advance && merged_present[slice] ? CREDIT_WIDTH_QUEUE'(need[slice]) : '0);
      end
    end
  end

  assign advance = merged_valid && &(credit_ok | ~merged_present);

  // ==========================================================================
  // Beat register
  // ==========================================================================

  // The accepted beat is written into the queues one cycle later
  ddu_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_key   <= merged_key;
    write_count <= merged_count;
  end

  // ==========================================================================
  // Queues
  // ==========================================================================

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_queue
    ddu_ingress_queue #(
      .BEAT_COUNT_WIDTH (BEAT_COUNT_WIDTH)
    ) u_queue (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .accept         (advance && merged_present[slice]),
      .accept_mask    (merged_lane_mask[slice]),
      .accept_last    (merged_last),
      .accept_reserve (reserve[slice]),
      .write_key      (write_key),
      .write_count    (write_count),
      .marker_risk    (marker_risk[slice]),
      .read           (read[slice]),
      .end_absorbed   (end_absorbed[slice]),
      .returned       (returned[slice]),
      .in_valid       (in_valid[slice]),
      .in_ready       (in_ready[slice]),
      .in_is_key      (in_is_key[slice]),
      .in_key         (in_key[slice]),
      .in_bank        (in_bank[slice]),
      .in_row         (in_row[slice]),
      .in_count       (in_count[slice]),
      .in_ends        (in_ends[slice])
    );
  end

endmodule
