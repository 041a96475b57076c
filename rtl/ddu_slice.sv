// ============================================================================
// ddu_slice.sv : deduplicator slice, hardened once and placed eight times
// ============================================================================

module ddu_slice
  import ddu_pkg::*;
#(
  parameter int FT_ENTRIES = FT_ENTRIES_DEFAULT
) (
  input  logic                         core_clk,
  input  logic                         core_rst_n,

  input  logic                         in_valid,
  output logic                         in_ready,
  input  logic                         in_is_key,
  input  logic [KEY_WIDTH-1:0]         in_key,
  input  logic [BANK_WIDTH-1:0]        in_bank,
  input  logic [ROW_WIDTH-1:0]         in_row,
  input  logic [COUNT_WIDTH-1:0]       in_count,
  input  logic [ENDS_WIDTH-1:0]        in_ends,

  output logic                         out_valid,
  output logic                         out_is_key,
  output logic [KEY_WIDTH-1:0]         out_key,
  output logic                         out_overflow,
  output logic [ENDS_WIDTH-1:0]        out_ends,
  input  logic [RELEASE_WIDTH-1:0]     out_release,

  input  logic                         cfg_clk,
  input  logic                         cfg_rst_n,
  input  logic                         cfg_si,
  output logic                         cfg_so,
  input  logic                         cfg_shift,
  input  logic                         cfg_capture,
  input  logic                         cfg_update,

  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  localparam int KEY_COPIES = 3;

  // Configuration and status
  logic [SLICE_CFG_WIDTH-1:0]             core_config;
  logic                                   core_update;
  logic [SLICE_CFG_WIDTH-1:0]             core_status;
  logic                                   config_enable;
  logic [COUNT_WIDTH-1:0]                 threshold;
  logic [AGING_WIDTH-1:0]                 aging;

  // Control
  logic                                   accept;
  logic                                   sweep;
  logic [ROW_WIDTH-1:0]                   sweep_row;
  logic                                   busy;
  logic                                   pipeline_idle;
  logic                                   input_idle;
  logic                                   pipeline_tail_idle;

  // Input register
  logic                                   head_valid;
  logic                                   head_is_key;
  logic [KEY_COPIES-1:0][KEY_WIDTH-1:0]   head_key;
  logic [BANK_WIDTH-1:0]                  head_bank;
  logic [ROW_WIDTH-1:0]                   head_row;
  logic [COUNT_WIDTH-1:0]                 head_count;
  logic [ENDS_WIDTH-1:0]                  head_ends;

  // Front table and promotion
  logic                                   lookup;
  logic                                   lookup_key_entry;
  logic                                   lookup_hit;
  logic                                   lookup_push;
  logic                                   lookup_return;
  logic [BATCH_WIDTH-1:0]                 batch;
  logic                                   promotion_pending;
  logic                                   promotion_room;
  logic                                   install;
  logic [KEY_WIDTH-1:0]                   install_key;
  logic [BANK_WIDTH-1:0]                  install_bank;
  logic [ROW_WIDTH-1:0]                   install_row;
  logic [HIT_WIDTH-1:0]                   install_hit;
  logic                                   victim_valid;
  logic [KEY_WIDTH-1:0]                   victim_key;
  logic [BANK_WIDTH-1:0]                  victim_bank;
  logic [ROW_WIDTH-1:0]                   victim_row;

  // Front-table result register
  logic                                   lookup_ready;
  logic                                   stage_push;
  entry_t                                 stage_entry;
  logic                                   tracker_head_valid;
  entry_t                                 tracker_head;
  logic                                   tracker_take;

  // Tracker and bank pipeline
  logic                                   load;
  entry_t                                 load_entry;
  logic                                   merge_request;
  logic                                   merge_read;
  logic                                   end_request;
  logic                                   end_read;
  logic                                   tracker_return;
  logic                                   request_valid;
  entry_t                                 request;
  logic                                   read_valid;
  entry_t                                 read;
  logic                                   request_free;
  logic                                   promote;
  logic [BANK_WIDTH-1:0]                  promote_bank;
  logic [ROW_WIDTH-1:0]                   promote_row;
  logic [COUNT_WIDTH-1:0]                 promote_count;
  logic                                   result_return;

  // BIST
  logic                                   bist_start;
  logic                                   bist_busy;
  logic                                   bist_done;
  logic [BANKS-1:0]                       bist_fail;
  logic [BANKS-1:0]                       bist_enable;
  logic [BANKS-1:0]                       bist_write;
  logic [BANKS-1:0][ROW_WIDTH-1:0]        bist_address;
  logic [BANKS-1:0][WORD_WIDTH-1:0]       bist_write_data;
  logic [BANKS-1:0][WORD_WIDTH-1:0]       bank_read_data;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Configuration ring segment
  // ==========================================================================

  ddu_ring_segment #(
    .WIDTH          (SLICE_CFG_WIDTH),
    .CONFIG_DEFAULT (SLICE_CONFIG_DEFAULT),
    .COMMAND_MASK   (SLICE_COMMAND_MASK)
  ) u_ring_segment (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_si      (cfg_si),
    .cfg_so      (cfg_so),
    .cfg_shift   (cfg_shift),
    .cfg_capture (cfg_capture),
    .cfg_update  (cfg_update),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .core_config (core_config),
    .core_update (core_update),
    .core_status (core_status)
  );

  assign config_enable = core_config[CFG_ENABLE];
  assign threshold     = core_config[CFG_THRESHOLD +: COUNT_WIDTH];
  assign aging         = core_config[CFG_AGING +: AGING_WIDTH];

  always_comb begin
    core_status                                     = '0;
    core_status[STATUS_BUSY]                        = busy;
    core_status[STATUS_BIST_DONE]                   = bist_done;
    core_status[STATUS_BIST_FAIL +: BANKS]          = bist_fail;
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  ddu_slice_control u_control (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .enable        (config_enable),
    .clear_command (core_update && core_config[CFG_CLEAR]),
    .bist_command  (core_update && core_config[CFG_BIST]),
    .pipeline_idle (pipeline_idle),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .accept        (accept),
    .sweep         (sweep),
    .sweep_row     (sweep_row),
    .bist_start    (bist_start),
    .busy          (busy)
  );

  assign pipeline_idle = input_idle && !tracker_head_valid && !promotion_pending
                         && pipeline_tail_idle;

  // ==========================================================================
  // Stage 4: input register
  // ==========================================================================

  ddu_input_stage #(
    .KEY_COPIES (KEY_COPIES)
  ) u_input (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_is_key     (in_is_key),
    .in_key        (in_key),
    .in_bank       (in_bank),
    .in_row        (in_row),
    .in_count      (in_count),
    .in_ends       (in_ends),
    .out_release   (out_release),
    .accept        (accept),
    .credit_return ({result_return, tracker_return, lookup_return}),
    .head_valid    (head_valid),
    .head_is_key   (head_is_key),
    .head_key      (head_key),
    .head_bank     (head_bank),
    .head_row      (head_row),
    .head_count    (head_count),
    .head_ends     (head_ends),
    .head_take     (lookup),
    .idle          (input_idle)
  );

  // ==========================================================================
  // Stage 5: front-table lookup or install
  // ==========================================================================

  // Every enable here comes from registers, so the hit counters see only the
  // compare itself. An install has the stage while a promotion waits.
  assign lookup           = head_valid && lookup_ready && !promotion_pending;
  assign lookup_key_entry = lookup && head_is_key;

  ddu_front_table #(
    .ENTRIES    (FT_ENTRIES),
    .KEY_COPIES (KEY_COPIES)
  ) u_front_table (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .clear        (sweep),
    .aging        (aging),
    .lookup       (lookup_key_entry),
    .lookup_key   (head_key),
    .lookup_count (head_count),
    .lookup_hit   (lookup_hit),
    .install      (install),
    .install_key  (install_key),
    .install_bank (install_bank),
    .install_row  (install_row),
    .install_hit  (install_hit),
    .victim_valid (victim_valid),
    .victim_key   (victim_key),
    .victim_bank  (victim_bank),
    .victim_row   (victim_row)
  );

  ddu_promotion u_promotion (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .clear        (sweep),
    .push         (promote),
    .push_key     (out_key),
    .push_bank    (promote_bank),
    .push_row     (promote_row),
    .push_count   (promote_count),
    .room         (promotion_room),
    .lookup       (lookup_key_entry),
    .stage_ready  (lookup_ready),
    .pending      (promotion_pending),
    .install      (install),
    .install_key  (install_key),
    .install_bank (install_bank),
    .install_row  (install_row),
    .install_hit  (install_hit)
  );

  // A repeat answered here leaves only its batch ends behind
  assign lookup_push   = lookup && (head_ends != '0 || (head_is_key && !lookup_hit));
  assign lookup_return = lookup && !lookup_push;

  always_comb begin
    stage_entry.batch = batch;
    if (install) begin
      stage_entry.kind  = KIND_DEMOTE;
      stage_entry.key   = victim_key;
      stage_entry.bank  = victim_bank;
      stage_entry.row   = victim_row;
      stage_entry.count = COUNT_WIDTH'(1);
      stage_entry.ends  = '0;
    end else begin
      stage_entry.kind  = KIND_MARKER;
      if (head_is_key && !lookup_hit) begin
        stage_entry.kind = KIND_KEY;
      end
      stage_entry.key   = head_key[0];
      stage_entry.bank  = head_bank;
      stage_entry.row   = head_row;
      stage_entry.count = head_count;
      stage_entry.ends  = head_ends;
    end
  end

  assign stage_push = lookup_push || (install && victim_valid);

  // Batch number of the next entry, for the tracker's same-batch test
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      batch <= '0;
    end else if (lookup) begin
      batch <= batch + BATCH_WIDTH'(head_ends);
    end
  end

  ddu_skid_buffer #(
    .WIDTH ($bits(entry_t))
  ) u_lookup_result (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .push       (stage_push),
    .push_data  (stage_entry),
    .ready      (lookup_ready),
    .head_valid (tracker_head_valid),
    .head_data  (tracker_head),
    .pop        (tracker_take)
  );

  // ==========================================================================
  // Stage 6: tracker compare and bank request
  // ==========================================================================

  ddu_tracker u_tracker (
    .head_valid    (tracker_head_valid),
    .head          (tracker_head),
    .request_valid (request_valid),
    .request       (request),
    .read_valid    (read_valid),
    .read          (read),
    .request_free  (request_free),
    .head_take     (tracker_take),
    .load          (load),
    .load_entry    (load_entry),
    .merge_request (merge_request),
    .merge_read    (merge_read),
    .end_request   (end_request),
    .end_read      (end_read),
    .credit_return (tracker_return)
  );

  // ==========================================================================
  // Stages 7 to 9: SRAM read, read data, bucket update and result
  // ==========================================================================

  ddu_bank_pipeline u_bank_pipeline (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .threshold       (threshold),
    .promotion_room  (promotion_room),
    .sweep           (sweep),
    .sweep_row       (sweep_row),
    .bist_busy       (bist_busy),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .bank_read_data  (bank_read_data),
    .load            (load),
    .load_entry      (load_entry),
    .merge_request   (merge_request),
    .merge_read      (merge_read),
    .merge_count     (tracker_head.count),
    .end_request     (end_request),
    .end_read        (end_read),
    .merge_ends      (tracker_head.ends),
    .request_valid   (request_valid),
    .request         (request),
    .read_valid      (read_valid),
    .read            (read),
    .request_free    (request_free),
    .out_valid       (out_valid),
    .out_is_key      (out_is_key),
    .out_key         (out_key),
    .out_overflow    (out_overflow),
    .out_ends        (out_ends),
    .promote         (promote),
    .promote_bank    (promote_bank),
    .promote_row     (promote_row),
    .promote_count   (promote_count),
    .credit_return   (result_return),
    .idle            (pipeline_tail_idle)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  ddu_bist u_bist (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .start          (bist_start),
    .busy           (bist_busy),
    .done           (bist_done),
    .fail           (bist_fail),
    .ram_enable     (bist_enable),
    .ram_write      (bist_write),
    .ram_address    (bist_address),
    .ram_write_data (bist_write_data),
    .ram_read_data  (bank_read_data)
  );

endmodule
