// ============================================================================
// ddu_bank_pipeline.sv : bank read, bucket update and result stages
// ============================================================================

module ddu_bank_pipeline
  import ddu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              test_mode,

  input  logic [COUNT_WIDTH-1:0]            threshold,
  input  logic                              promotion_room,
  input  logic                              sweep,
  input  logic [ROW_WIDTH-1:0]              sweep_row,

  input  logic                              bist_busy,
  input  logic [BANKS-1:0]                  bist_enable,
  input  logic [BANKS-1:0]                  bist_write,
  input  logic [BANKS-1:0][ROW_WIDTH-1:0]   bist_address,
  input  logic [BANKS-1:0][WORD_WIDTH-1:0]  bist_write_data,
  output logic [BANKS-1:0][WORD_WIDTH-1:0]  bank_read_data,

  input  logic                              load,
  input  entry_t                            load_entry,
  input  logic                              merge_request,
  input  logic                              merge_read,
  input  logic [COUNT_WIDTH-1:0]            merge_count,
  input  logic                              end_request,
  input  logic                              end_read,
  input  logic [ENDS_WIDTH-1:0]             merge_ends,
  output logic                              request_valid,
  output entry_t                            request,
  output logic                              read_valid,
  output entry_t                            read,
  output logic                              request_free,

  output logic                              out_valid,
  output logic                              out_is_key,
  output logic [KEY_WIDTH-1:0]              out_key,
  output logic                              out_overflow,
  output logic [ENDS_WIDTH-1:0]             out_ends,

  output logic                              promote,
  output logic [BANK_WIDTH-1:0]             promote_bank,
  output logic [ROW_WIDTH-1:0]              promote_row,
  output logic [COUNT_WIDTH-1:0]            promote_count,

  output logic                              credit_return,
  output logic                              idle
);

  logic                   request_read;
  logic                   request_issue;
  logic                   request_advance;
  entry_t                 request_passed;

  logic [BANKS-1:0]       read_select;
  logic [WORD_WIDTH-1:0]  selected_word;
  entry_t                 read_passed;
  logic                   data_valid;
  entry_t                 data;
  bank_word_t             data_word;

  logic                   update_write;
  bank_word_t             update_word;
  logic                   update_result;
  logic                   update_overflow;
  logic                   update_promote;
  logic [COUNT_WIDTH-1:0] update_promote_count;

  logic [BANKS-1:0]       write_banks;
  logic [ROW_WIDTH-1:0]   write_row;
  bank_word_t             write_word;

  // ==========================================================================
  // Stage 6: bank request register
  // ==========================================================================

  // A read waits while the result stage writes the same bank
  assign request_read    = request_valid && request.kind != KIND_MARKER;
  assign request_issue   = request_read && !write_banks[request.bank];
  assign request_advance = request_valid && (!request_read || request_issue);
  assign request_free    = !request_valid || request_advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (request_free) begin
      request_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (request_free && load) begin
      request <= load_entry;
    end
  end

  always_comb begin
    request_passed = request;
    if (merge_request) begin
      request_passed.count = count_add(request.count, merge_count);
    end
    if (end_request) begin
      request_passed.ends = request.ends + merge_ends;
    end
  end

  // ==========================================================================
  // Stage 7: SRAM read
  // ==========================================================================

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    ddu_bank_port u_port (
      .clk             (clk),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .bist_busy       (bist_busy),
      .bist_enable     (bist_enable[bank]),
      .bist_write      (bist_write[bank]),
      .bist_address    (bist_address[bank]),
      .bist_write_data (bist_write_data[bank]),
      .write           (write_banks[bank]),
      .write_row       (write_row),
      .write_data      (write_word),
      .read            (request_issue && request.bank == BANK_WIDTH'(bank)),
      .read_row        (request.row),
      .read_data       (bank_read_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= request_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (request_advance) begin
      read <= request_passed;
    end
  end

  // ==========================================================================
  // Stage 8: read data register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_comb begin
    read_passed = read;
    if (merge_read) begin
      read_passed.count = count_add(read.count, merge_count);
    end
    if (end_read) begin
      read_passed.ends = read.ends + merge_ends;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      data <= read_passed;
    end
  end

  // The word select has its own register, so the bank field of the read
  // stage drives only the tracker compare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= '0;
    end else begin
      read_select <= request_issue ? BANKS'(1) << request.bank : '0;
    end
  end

  always_comb begin
    selected_word = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      selected_word |= read_select[bank] ? bank_read_data[bank] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_select != '0) begin
      data_word <= selected_word;
    end
  end

  // ==========================================================================
  // Stage 9: bucket compare and outcome
  // ==========================================================================

  ddu_bucket_update u_update (
    .kind           (data.kind),
    .key            (data.key),
    .count          (data.count),
    .word           (data_word),
    .threshold      (threshold),
    .promotion_room (promotion_room),
    .write          (update_write),
    .write_word     (update_word),
    .result         (update_result),
    .overflow       (update_overflow),
    .promote        (update_promote),
    .promote_count  (update_promote_count)
  );

  // Entries that end here without a result give their credit back
  assign credit_return = data_valid && data.kind != KIND_DEMOTE
                         && !update_result && data.ends == '0;

  // ==========================================================================
  // Result register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_is_key   <= 1'b0;
      out_overflow <= 1'b0;
      out_ends     <= '0;
      promote      <= 1'b0;
    end else begin
      out_valid    <= data_valid && (update_result || data.ends != '0);
      out_is_key   <= data_valid && update_result;
      out_overflow <= data_valid && update_result && update_overflow;
      out_ends     <= data_valid ? data.ends : '0;
      promote      <= data_valid && update_promote;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      out_key       <= data.key;
      promote_bank  <= data.bank;
      promote_count <= update_promote_count;
    end
  end

  // ==========================================================================
  // Write-back register
  // ==========================================================================

  // The clear sweep uses the same register to write zero to one row of
  // every bank each cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_banks <= '0;
    end else if (sweep) begin
      write_banks <= '1;
    end else begin
      write_banks <= (data_valid && update_write) ? BANKS'(1) << data.bank : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep) begin
      write_row  <= sweep_row;
      write_word <= '0;
    end else if (data_valid) begin
      write_row  <= data.row;
      write_word <= update_word;
    end
  end

  assign promote_row = write_row;

  assign idle = !request_valid && !read_valid && !data_valid && !out_valid
                && write_banks == '0 && !promote;

endmodule
