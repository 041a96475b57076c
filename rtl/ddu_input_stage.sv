// ============================================================================
// ddu_input_stage.sv : slice input register, skid entry and credits
// ============================================================================

module ddu_input_stage
  import ddu_pkg::*;
#(
  parameter int KEY_COPIES = 3
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 in_valid,
  output logic                                 in_ready,
  input  logic                                 in_is_key,
  input  logic [KEY_WIDTH-1:0]                 in_key,
  input  logic [BANK_WIDTH-1:0]                in_bank,
  input  logic [ROW_WIDTH-1:0]                 in_row,
  input  logic [COUNT_WIDTH-1:0]               in_count,
  input  logic [ENDS_WIDTH-1:0]                in_ends,
  input  logic [RELEASE_WIDTH-1:0]             out_release,

  input  logic                                 accept,
  input  logic [2:0]                           credit_return,

  output logic                                 head_valid,
  output logic                                 head_is_key,
  output logic [KEY_COPIES-1:0][KEY_WIDTH-1:0] head_key,
  output logic [BANK_WIDTH-1:0]                head_bank,
  output logic [ROW_WIDTH-1:0]                 head_row,
  output logic [COUNT_WIDTH-1:0]               head_count,
  output logic [ENDS_WIDTH-1:0]                head_ends,
  input  logic                                 head_take,

  output logic                                 idle
);

  localparam int FIELDS_WIDTH = 1 + BANK_WIDTH + ROW_WIDTH + COUNT_WIDTH + ENDS_WIDTH;
  localparam int MAX_RELEASE  = (1 << RELEASE_WIDTH) - 1;

  logic                       push;
  logic [FIELDS_WIDTH-1:0]    in_fields;

  logic                       spare_valid;
  logic [KEY_WIDTH-1:0]       spare_key;
  logic [FIELDS_WIDTH-1:0]    spare_fields;

  logic [FIELDS_WIDTH-1:0]    head_fields;
  logic                       head_load;
  logic [KEY_WIDTH-1:0]       head_key_next;
  logic [FIELDS_WIDTH-1:0]    head_fields_next;

  logic [1:0]                 occupancy_kept;
  logic                       ready_idle;
  logic                       ready_taken;

  logic [CREDIT_WIDTH-1:0]    credits;
  logic [CREDIT_WIDTH-1:0]    credits_next;
  logic [2:0]                 returned;
  logic [1:0]                 returned_count;
  logic [CREDIT_WIDTH-1:0]    credits_base;
  logic [CREDIT_WIDTH-1:0]    credits_sum   [MAX_RELEASE+1];
  logic [CREDIT_WIDTH-1:0]    credits_taken [MAX_RELEASE+1];
  logic                       credits_some;
  logic                       credits_two;

  assign push      = in_valid && in_ready;
  assign in_fields = {in_is_key, in_bank, in_row, in_count, in_ends};

  // ==========================================================================
  // Head and spare registers
  // ==========================================================================

  // The head register feeds the front-table compare, so its key is held in
  // several equal copies to split the fanout across the comparators.
  assign head_load        = !head_valid || head_take;
  assign head_key_next    = spare_valid ? spare_key : in_key;
  assign head_fields_next = spare_valid ? spare_fields : in_fields;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= spare_valid || push;
      end
      if (head_load) begin
        spare_valid <= spare_valid && push;
      end else if (push) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // The keep attribute stops synthesis from merging the equal copies
  for (genvar copy = 0; copy < KEY_COPIES; copy++) begin : g_head_key
    logic [KEY_WIDTH-1:0] key_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (head_load) begin
        key_copy <= head_key_next;
      end
    end

    assign head_key[copy] = key_copy;
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_fields <= head_fields_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push && (spare_valid || !head_load)) begin
      spare_key    <= in_key;
      spare_fields <= in_fields;
    end
  end

  assign {head_is_key, head_bank, head_row, head_count, head_ends} = head_fields;

  // ==========================================================================
  // Output credits
  // ==========================================================================

  // Every entry takes a credit when it is read. out_release comes from a
  // register in the top and is counted at once, to keep the credit loop
  // short. Credits of entries that end without a result are registered first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= '0;
    end else begin
      returned <= credit_return;
    end
  end

  // out_release arrives late from the spine, so every sum that it can select
  // is formed from registers first.
  assign returned_count = 2'(returned[0]) + 2'(returned[1]) + 2'(returned[2]);
  assign credits_base   = credits + CREDIT_WIDTH'(returned_count);

  for (genvar release_value = 0; release_value <= MAX_RELEASE; release_value++) begin : g_release_sum
    assign credits_sum[release_value]   = credits_base + CREDIT_WIDTH'(release_value);
    assign credits_taken[release_value] = credits_base + CREDIT_WIDTH'(release_value) - CREDIT_WIDTH'(1);
  end

  assign credits_next = push ? credits_taken[out_release] : credits_sum[out_release];
  assign credits_some = out_release != '0 || credits_base != '0;
  assign credits_two  = out_release > RELEASE_WIDTH'(1)
                     || (out_release == RELEASE_WIDTH'(1) && credits_base != '0)
                     || credits_base > CREDIT_WIDTH'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_WIDTH'(OUT_DEPTH);
    end else begin
      credits <= credits_next;
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // in_valid comes late in the cycle, so ready is prepared from registers for
  // both cases and the transfer only selects between them.
  assign occupancy_kept = 2'(head_valid) + 2'(spare_valid) - 2'(head_valid && head_take);
  assign ready_idle     = accept && occupancy_kept < 2'd2 && credits_some;
  assign ready_taken    = accept && occupancy_kept == 2'd0 && credits_two;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= push ? ready_taken : ready_idle;
    end
  end

  assign idle = !head_valid && !spare_valid && !in_ready;

endmodule
