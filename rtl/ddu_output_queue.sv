// ============================================================================
// ddu_output_queue.sv : result queue of one slice
// ============================================================================

module ddu_output_queue
  import ddu_pkg::*;
#(
  parameter int WINDOW = LANES
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic                                    out_valid,
  input  logic                                    out_is_key,
  input  logic [KEY_WIDTH-1:0]                    out_key,
  input  logic                                    out_overflow,
  input  logic [ENDS_WIDTH-1:0]                   out_ends,
  output logic [RELEASE_WIDTH-1:0]                out_release,

  output logic [$clog2(OUT_DEPTH+1)-1:0]          available,
  output logic [$clog2(OUT_DEPTH)-1:0]            head_slot,
  output logic [WINDOW-1:0]                       head_is_key,
  output logic [WINDOW-1:0][ENDS_WIDTH-1:0]       head_ends,
  input  logic [RELEASE_WIDTH-1:0]                remove,

  input  logic [LANES-1:0][WINDOW-1:0]            lane_select,
  output logic [LANES-1:0][KEY_WIDTH-1:0]         lane_key,
  output logic [LANES-1:0]                        lane_overflow
);

  localparam int POINTER_WIDTH = $clog2(OUT_DEPTH);
  localparam int FILL_WIDTH    = $clog2(OUT_DEPTH + 1);
  localparam int BANK_COUNT    = WINDOW;
  localparam int BANK_INDEX    = $clog2(BANK_COUNT);

  logic [KEY_WIDTH-1:0]   entry_key     [OUT_DEPTH];
  logic                   entry_overflow[OUT_DEPTH];
  logic                   entry_is_key  [OUT_DEPTH];
  logic [ENDS_WIDTH-1:0]  entry_ends    [OUT_DEPTH];
  logic [OUT_DEPTH-1:0]   entry_clk;

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] fetch_slot;
  logic [POINTER_WIDTH-1:0] flag_oldest   [BANK_COUNT];
  logic [POINTER_WIDTH-1:0] bank_oldest   [BANK_COUNT];
  logic [KEY_WIDTH-1:0]     bank_key      [BANK_COUNT];
  logic                     bank_overflow [BANK_COUNT];
  logic                     bank_is_key   [BANK_COUNT];
  logic [ENDS_WIDTH-1:0]    bank_ends     [BANK_COUNT];
  logic [POINTER_WIDTH-1:0] head_step     [WINDOW+1];
  logic [FILL_WIDTH-1:0]    available_step[WINDOW+1];

  // Slot arithmetic wraps at OUT_DEPTH, which need not be a power of two
  function automatic logic [POINTER_WIDTH-1:0] slot_add(
    input logic [POINTER_WIDTH-1:0] slot,
    input logic [POINTER_WIDTH-1:0] step
  );
    logic [POINTER_WIDTH:0] sum;
    sum = {1'b0, slot} + {1'b0, step};
    if (sum >= (POINTER_WIDTH+1)'(OUT_DEPTH)) begin
      sum = sum - (POINTER_WIDTH+1)'(OUT_DEPTH);
    end
    return sum[POINTER_WIDTH-1:0];
  endfunction

  if (OUT_DEPTH % WINDOW != 0) begin : g_depth_check
    $error("OUT_DEPTH must be a multiple of WINDOW");
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  // The slice holds a credit for every free entry, so a write never finds
  // the queue full
  for (genvar slot = 0; slot < OUT_DEPTH; slot++) begin : g_entry
    logic [KEY_WIDTH-1:0]  stored_key;
    logic                  stored_overflow;
    logic                  stored_is_key;
    logic [ENDS_WIDTH-1:0] stored_ends;

    ddu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (out_valid && write_pointer == POINTER_WIDTH'(slot)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[slot])
    );

    always_ff @(posedge entry_clk[slot]) begin
      stored_key      <= out_key;
      stored_overflow <= out_overflow;
      stored_is_key   <= out_is_key;
      stored_ends     <= out_ends;
    end

    assign entry_key[slot]      = stored_key;
    assign entry_overflow[slot] = stored_overflow;
    assign entry_is_key[slot]   = stored_is_key;
    assign entry_ends[slot]     = stored_ends;
  end

  // ==========================================================================
  // Pointers and release
  // ==========================================================================

  // Every outcome of the removal is formed from registers ahead of it, and
  // the removal only selects one, which keeps the adders off the merger's
  // select path
  always_comb begin
    for (int step = 0; step <= WINDOW; step++) begin
      head_step[step]      = slot_add(head_slot, POINTER_WIDTH'(step));
      available_step[step] = available + FILL_WIDTH'(out_valid) - FILL_WIDTH'(step);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      head_slot     <= '0;
      fetch_slot    <= '0;
      available     <= '0;
      out_release   <= '0;
    end else begin
      if (out_valid) begin
        write_pointer <= slot_add(write_pointer, POINTER_WIDTH'(1));
      end
      head_slot   <= head_step[remove];
      fetch_slot  <= head_slot;
      available   <= available_step[remove];
      out_release <= remove;
    end
  end

  // ==========================================================================
  // Window banks
  // ==========================================================================

  // Entry slot s belongs to bank s mod WINDOW. Any WINDOW consecutive
  // entries lie in different banks, so each bank offers only its oldest
  // entry at or after a given slot, and a lane picks one of WINDOW banks.
  // Flags are offered from the head. Data is fetched one cycle after the
  // merger's select, from the head that the select saw (fetch_slot). Those
  // entries were released in the select cycle, and the slice cannot refill
  // them before the cycle after the fetch.
  always_comb begin
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      flag_oldest[bank]   = slot_add(head_slot, POINTER_WIDTH'(BANK_INDEX'(BANK_INDEX'(bank) - BANK_INDEX'(head_slot))));
      bank_is_key[bank]   = entry_is_key[flag_oldest[bank]];
      bank_ends[bank]     = entry_ends[flag_oldest[bank]];
      bank_oldest[bank]   = slot_add(fetch_slot, POINTER_WIDTH'(BANK_INDEX'(BANK_INDEX'(bank) - BANK_INDEX'(fetch_slot))));
      bank_key[bank]      = entry_key[bank_oldest[bank]];
      bank_overflow[bank] = entry_overflow[bank_oldest[bank]];
    end
  end

  always_comb begin
    for (int offset = 0; offset < WINDOW; offset++) begin
      head_is_key[offset] = bank_is_key[BANK_INDEX'(head_slot) + BANK_INDEX'(offset)];
      head_ends[offset]   = bank_ends[BANK_INDEX'(head_slot) + BANK_INDEX'(offset)];
    end
  end

  // ==========================================================================
  // Lane data
  // ==========================================================================

  // AND-OR select, zero on a lane that takes nothing from this queue
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_key[lane]      = '0;
      lane_overflow[lane] = 1'b0;
      for (int bank = 0; bank < BANK_COUNT; bank++) begin
        lane_key[lane]      = lane_key[lane] | ({KEY_WIDTH{lane_select[lane][bank]}} & bank_key[bank]);
        lane_overflow[lane] = lane_overflow[lane] | (lane_select[lane][bank] & bank_overflow[bank]);
      end
    end
  end

endmodule
