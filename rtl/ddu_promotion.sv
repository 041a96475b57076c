// ============================================================================
// ddu_promotion.sv : promotion queue and front-table install
// ============================================================================

module ddu_promotion
  import ddu_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   clear,

  input  logic                   push,
  input  logic [KEY_WIDTH-1:0]   push_key,
  input  logic [BANK_WIDTH-1:0]  push_bank,
  input  logic [ROW_WIDTH-1:0]   push_row,
  input  logic [COUNT_WIDTH-1:0] push_count,
  output logic                   room,

  input  logic                   lookup,
  input  logic                   stage_ready,
  output logic                   pending,
  output logic                   install,
  output logic [KEY_WIDTH-1:0]   install_key,
  output logic [BANK_WIDTH-1:0]  install_bank,
  output logic [ROW_WIDTH-1:0]   install_row,
  output logic [HIT_WIDTH-1:0]   install_hit
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int LEVEL_WIDTH   = POINTER_WIDTH + 1;
  localparam int SETTLE_CYCLES = 2;

  logic [POINTER_WIDTH-1:0]            write_pointer;
  logic [POINTER_WIDTH-1:0]            read_pointer;
  logic [LEVEL_WIDTH-1:0]              level;

  logic [DEPTH-1:0][KEY_WIDTH-1:0]     queue_key;
  logic [DEPTH-1:0][BANK_WIDTH-1:0]    queue_bank;
  logic [DEPTH-1:0][ROW_WIDTH-1:0]     queue_row;
  logic [DEPTH-1:0][COUNT_WIDTH-1:0]   queue_count;

  logic [1:0]                          quiet_cycles;
  logic                                settled;

  // ==========================================================================
  // Queue
  // ==========================================================================

  // The push comes from the result register, one cycle after the outcome
  // that asked for it. The outcome asks only while room is shown, and room
  // counts that push too, so the queue never overflows.
  assign room    = 32'(level) + 32'(push) < DEPTH;
  assign pending = level != '0;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (install) begin
        read_pointer <= read_pointer + 1'b1;
      end
      level <= level + LEVEL_WIDTH'(push) - LEVEL_WIDTH'(install);
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic gated_clk;

    ddu_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == POINTER_WIDTH'(slot)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [KEY_WIDTH-1:0]   key;
    logic [BANK_WIDTH-1:0]  bank;
    logic [ROW_WIDTH-1:0]   row;
    logic [COUNT_WIDTH-1:0] count;

    always_ff @(posedge gated_clk) begin
      key   <= push_key;
      bank  <= push_bank;
      row   <= push_row;
      count <= push_count;
    end

    assign queue_key[slot]   = key;
    assign queue_bank[slot]  = bank;
    assign queue_row[slot]   = row;
    assign queue_count[slot] = count;
  end

  assign install_key  = queue_key[read_pointer];
  assign install_bank = queue_bank[read_pointer];
  assign install_row  = queue_row[read_pointer];
  assign install_hit  = HIT_WIDTH'(queue_count[read_pointer]);

  // ==========================================================================
  // Install
  // ==========================================================================

  // Lookups stop while a promotion waits. The victim search then needs two
  // quiet cycles with no counter or valid change before its choice is
  // current, and the install needs room for the demotion behind it.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      quiet_cycles <= '0;
    end else if (lookup || install) begin
      quiet_cycles <= '0;
    end else if (!settled) begin
      quiet_cycles <= quiet_cycles + 1'b1;
    end
  end

  assign settled = quiet_cycles == 2'(SETTLE_CYCLES);
  assign install = pending && settled && stage_ready;

endmodule
