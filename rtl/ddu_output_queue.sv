// ============================================================================
// ddu_output_queue.sv : result data queue of one slice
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
  input  logic [KEY_WIDTH-1:0]                    out_key,
  input  logic                                    out_overflow,
  output logic [RELEASE_WIDTH-1:0]                out_release,

  input  logic [RELEASE_WIDTH-1:0]                remove,
  input  logic [LANES-1:0][WINDOW-1:0]            lane_select,
  output logic [LANES-1:0][KEY_WIDTH-1:0]         lane_key,
  output logic [LANES-1:0]                        lane_overflow
);

  localparam int POINTER_WIDTH = $clog2(OUT_DEPTH);
  localparam int BANK_COUNT    = WINDOW;
  localparam int BANK_INDEX    = $clog2(BANK_COUNT);
  localparam int DATA_WIDTH    = KEY_WIDTH + 1;

  logic [DATA_WIDTH-1:0]    entry_data [OUT_DEPTH];
  logic [OUT_DEPTH-1:0]     entry_clk;

  logic [POINTER_WIDTH-1:0]                write_pointer;
  logic [POINTER_WIDTH-1:0]                fetch_slot;
  logic [BANK_COUNT-1:0][DATA_WIDTH-1:0]   bank_data;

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
  // the queue full. Flags of the results are kept by the merger.
  for (genvar slot = 0; slot < OUT_DEPTH; slot++) begin : g_entry
    logic [DATA_WIDTH-1:0] stored_data;

    ddu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (out_valid && write_pointer == POINTER_WIDTH'(slot)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[slot])
    );

    always_ff @(posedge entry_clk[slot]) begin
      stored_data <= {out_overflow, out_key};
    end

    assign entry_data[slot] = stored_data;
  end

  // ==========================================================================
  // Pointers and release
  // ==========================================================================

  // remove is the merger's registered removal of the previous cycle, so
  // fetch_slot is the head that the merger's select register saw. The
  // release goes to the slice unchanged.
  assign out_release = remove;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      fetch_slot    <= '0;
    end else begin
      if (out_valid) begin
        write_pointer <= slot_add(write_pointer, POINTER_WIDTH'(1));
      end
      fetch_slot <= slot_add(fetch_slot, POINTER_WIDTH'(remove));
    end
  end

  // ==========================================================================
  // Window banks
  // ==========================================================================

  // Entry slot s belongs to bank s mod WINDOW. Any WINDOW consecutive
  // entries lie in different banks, so each bank offers only its oldest
  // entry at or after fetch_slot, and a lane picks one of WINDOW banks.
  // Those entries were released in the select cycle, and the slice cannot
  // refill them before the cycle after the fetch.
  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_bank
    logic [POINTER_WIDTH-1:0] oldest;

    assign oldest = slot_add(fetch_slot, POINTER_WIDTH'(BANK_INDEX'(BANK_INDEX'(bank) - BANK_INDEX'(fetch_slot))));
    assign bank_data[bank] = entry_data[oldest];
  end

  // ==========================================================================
  // Lane data
  // ==========================================================================

  // AND-OR select, zero on a lane that takes nothing from this queue
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [WINDOW-1:0]     select;
    logic [DATA_WIDTH-1:0] data;

    assign select = lane_select[lane];

    always_comb begin
      data = '0;
      for (int bank = 0; bank < BANK_COUNT; bank++) begin
        data = data | ({DATA_WIDTH{select[bank]}} & bank_data[bank]);
      end
    end

    assign lane_key[lane]      = data[KEY_WIDTH-1:0];
    assign lane_overflow[lane] = data[KEY_WIDTH];
  end

endmodule
