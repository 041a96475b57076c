// ============================================================================
// ddu_front_table.sv : fully associative table of hot keys
// ============================================================================

module ddu_front_table
  import ddu_pkg::*;
#(
  parameter int ENTRIES    = FT_ENTRIES_DEFAULT,
  parameter int KEY_COPIES = 3
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 clear,
  input  logic [AGING_WIDTH-1:0]               aging,

  input  logic                                 lookup,
  input  logic [KEY_COPIES-1:0][KEY_WIDTH-1:0] lookup_key,
  input  logic [COUNT_WIDTH-1:0]               lookup_count,
  output logic                                 lookup_hit,

  input  logic                                 install,
  input  logic [KEY_WIDTH-1:0]                 install_key,
  input  logic [BANK_WIDTH-1:0]                install_bank,
  input  logic [ROW_WIDTH-1:0]                 install_row,
  input  logic [HIT_WIDTH-1:0]                 install_hit,

  output logic                                 victim_valid,
  output logic [KEY_WIDTH-1:0]                 victim_key,
  output logic [BANK_WIDTH-1:0]                victim_bank,
  output logic [ROW_WIDTH-1:0]                 victim_row
);

  localparam int INDEX_WIDTH   = $clog2(FT_ENTRIES_MAX);
  localparam int LEAVES        = FT_ENTRIES_MAX;
  localparam int RANK_WIDTH    = 2 + HIT_WIDTH;
  localparam int SPLIT_LEVEL   = 3;
  localparam int LEVELS        = INDEX_WIDTH;
  localparam int LOOKUPS_WIDTH = (1 << AGING_WIDTH) - 1;

  typedef struct packed {
    logic [RANK_WIDTH-1:0]  rank;
    logic [INDEX_WIDTH-1:0] index;
  } candidate_t;

  logic [ENTRIES-1:0]                  entry_valid;
  logic [ENTRIES-1:0][HIT_WIDTH-1:0]   entry_hit;
  logic [ENTRIES-1:0][KEY_WIDTH-1:0]   entry_key;
  logic [ENTRIES-1:0][BANK_WIDTH-1:0]  entry_bank;
  logic [ENTRIES-1:0][ROW_WIDTH-1:0]   entry_row;

  logic [ENTRIES-1:0]                  match;
  logic [ENTRIES-1:0]                  victim_select;
  logic [ENTRIES-1:0]                  entry_write;

  logic [LOOKUPS_WIDTH-1:0]            lookups;
  logic                                age_due;
  logic                                halve;

  // ==========================================================================
  // Lookup
  // ==========================================================================

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_match
    assign match[entry] = entry_valid[entry]
                          && entry_key[entry] == lookup_key[entry % KEY_COPIES];
  end

  assign lookup_hit = |match;

  // ==========================================================================
  // Aging
  // ==========================================================================

  // Free-running lookup count. A halving is due at the lookup that finds the
  // low A bits all ones, so a change of A takes effect within 2^A lookups.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      lookups <= '0;
      age_due <= 1'b0;
    end else begin
      if (lookup) begin
        lookups <= lookups + 1'b1;
      end
      age_due <= &((lookup ? lookups + 1'b1 : lookups) | ~LOOKUPS_WIDTH'((1 << aging) - 1));
    end
  end

  assign halve = lookup && age_due;

  // ==========================================================================
  // Hit counters and valid bits
  // ==========================================================================

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_counter
    logic [HIT_WIDTH:0]   sum;
    logic [HIT_WIDTH-1:0] updated;
    logic [HIT_WIDTH-1:0] aged;

    assign sum     = {1'b0, entry_hit[entry]} + (HIT_WIDTH + 1)'(lookup_count);
    assign updated = match[entry] ? (sum[HIT_WIDTH] ? '1 : sum[HIT_WIDTH-1:0]) : entry_hit[entry];
    assign aged    = halve ? updated >> 1 : updated;

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        entry_valid[entry] <= 1'b0;
        entry_hit[entry]   <= '0;
      end else if (entry_write[entry]) begin
        entry_valid[entry] <= 1'b1;
        entry_hit[entry]   <= install_hit;
      end else if (lookup) begin
        entry_hit[entry]   <= aged;
      end
    end
  end

  // ==========================================================================
  // Entry keys
  // ==========================================================================

  // Keys change only on install, so each entry has its own clock gate. The
  // enable comes straight from registers in the promotion unit and here.
  assign entry_write = install ? victim_select : '0;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic gated_clk;

    ddu_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[entry]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [KEY_WIDTH-1:0]  key;
    logic [BANK_WIDTH-1:0] bank;
    logic [ROW_WIDTH-1:0]  row;

    always_ff @(posedge gated_clk) begin
      key  <= install_key;
      bank <= install_bank;
      row  <= install_row;
    end

    assign entry_key[entry]  = key;
    assign entry_bank[entry] = bank;
    assign entry_row[entry]  = row;
  end

  // ==========================================================================
  // Victim search
  // ==========================================================================

  // Lowest {valid, hit} wins, the lower index on a tie, so a free entry is
  // taken first. Absent leaves of the padded tree rank above every entry.
  // The tree is cut into two register stages, so the result lags the
  // counters by two cycles. The promotion unit holds lookups for that long
  // before an install.
  candidate_t [LEVELS:0][LEAVES-1:0] level;
  candidate_t [(LEAVES >> SPLIT_LEVEL)-1:0] split;
  logic [INDEX_WIDTH-1:0] best;

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    if (leaf < ENTRIES) begin : g_present
      assign level[0][leaf] = {1'b0, entry_valid[leaf], entry_hit[leaf], INDEX_WIDTH'(leaf)};
    end else begin : g_absent
      assign level[0][leaf] = {{RANK_WIDTH{1'b1}}, INDEX_WIDTH'(leaf)};
    end
  end

  for (genvar depth = 1; depth <= LEVELS; depth++) begin : g_level
    for (genvar node = 0; node < (LEAVES >> depth); node++) begin : g_node
      candidate_t left;
      candidate_t right;

      if (depth == SPLIT_LEVEL + 1) begin : g_registered
        assign left  = split[2 * node];
        assign right = split[2 * node + 1];
      end else begin : g_direct
        assign left  = level[depth - 1][2 * node];
        assign right = level[depth - 1][2 * node + 1];
      end

      assign level[depth][node] = right.rank < left.rank ? right : left;
    end

    for (genvar node = LEAVES >> depth; node < LEAVES; node++) begin : g_unused
      assign level[depth][node] = '0;
    end
  end

  always_ff @(posedge clk) begin
    split <= level[SPLIT_LEVEL][(LEAVES >> SPLIT_LEVEL)-1:0];
  end

  assign best = level[LEVELS][0].index;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      victim_select[entry] <= best == INDEX_WIDTH'(entry);
    end
  end

  // ==========================================================================
  // Victim readout for demotion
  // ==========================================================================

  always_comb begin
    victim_valid = |(victim_select & entry_valid);
    victim_key   = '0;
    victim_bank  = '0;
    victim_row   = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      victim_key  |= victim_select[entry] ? entry_key[entry]  : '0;
      victim_bank |= victim_select[entry] ? entry_bank[entry] : '0;
      victim_row  |= victim_select[entry] ? entry_row[entry]  : '0;
    end
  end

endmodule
