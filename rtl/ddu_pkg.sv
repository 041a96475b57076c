// ============================================================================
// ddu_pkg.sv : sizes and layouts shared by the top and the slice
// ============================================================================

package ddu_pkg;

  // ==========================================================================
  // Stream and key
  // ==========================================================================

  localparam int LANES          = 4;
  localparam int LANE_WIDTH     = 64;
  localparam int KEY_WIDTH      = 56;
  localparam int COUNT_WIDTH    = 7;
  localparam int ENDS_WIDTH     = 3;
  localparam int RELEASE_WIDTH  = 3;

  localparam logic [COUNT_WIDTH-1:0] COUNT_MAX = '1;
  localparam logic [ENDS_WIDTH-1:0]  ENDS_MAX  = '1;

  // ==========================================================================
  // Hash and slices
  // ==========================================================================

  // h[j] is the XOR of key bits i with i mod 13 == j
  localparam int HASH_WIDTH     = 13;
  localparam int SLICES         = 8;
  localparam int SLICE_WIDTH    = 3;
  localparam int BANKS          = 4;
  localparam int BANK_WIDTH     = 2;
  localparam int ROWS           = 256;
  localparam int ROW_WIDTH      = 8;

  localparam int SLICE_LSB      = 0;
  localparam int BANK_LSB       = 3;
  localparam int ROW_LSB        = 5;

  // ==========================================================================
  // Queues between top and slice
  // ==========================================================================

  localparam int INGRESS_DEPTH  = 16;
  localparam int OUT_DEPTH      = 32;
  localparam int CREDIT_WIDTH   = 6;

  // ==========================================================================
  // Bank word
  // ==========================================================================

  // Slot 0 is in bits 63:0 of the word, slot 1 in bits 127:64
  localparam int SLOTS          = 2;
  localparam int SLOT_WIDTH     = 64;
  localparam int WORD_WIDTH     = SLOTS * SLOT_WIDTH;

  typedef struct packed {
    logic                   valid;
    logic [COUNT_WIDTH-1:0] count;
    logic [KEY_WIDTH-1:0]   key;
  } slot_t;

  typedef struct packed {
    slot_t slot1;
    slot_t slot0;
  } bank_word_t;

  // ==========================================================================
  // Front table
  // ==========================================================================

  localparam int FT_ENTRIES_DEFAULT = 32;
  localparam int FT_ENTRIES_MIN     = 16;
  localparam int FT_ENTRIES_MAX     = 32;
  localparam int HIT_WIDTH          = 8;
  localparam int AGING_WIDTH        = 4;

  // ==========================================================================
  // Configuration ring
  // ==========================================================================

  localparam int TOP_CFG_WIDTH   = 8;
  localparam int SLICE_CFG_WIDTH = 16;

  localparam int CFG_ENABLE      = 0;
  localparam int CFG_THRESHOLD   = 1;
  localparam int CFG_AGING       = 8;
  localparam int CFG_CLEAR       = 12;
  localparam int CFG_BIST        = 13;

  localparam logic [COUNT_WIDTH-1:0] THRESHOLD_DEFAULT = 7'd8;
  localparam logic [AGING_WIDTH-1:0] AGING_DEFAULT     = 4'd10;

  localparam logic [SLICE_CFG_WIDTH-1:0] SLICE_CONFIG_DEFAULT =
    {2'b00, 1'b0, 1'b0, AGING_DEFAULT, THRESHOLD_DEFAULT, 1'b1};
  localparam logic [SLICE_CFG_WIDTH-1:0] SLICE_COMMAND_MASK =
    SLICE_CFG_WIDTH'(1) << CFG_CLEAR | SLICE_CFG_WIDTH'(1) << CFG_BIST;

  localparam logic [TOP_CFG_WIDTH-1:0] TOP_CONFIG_DEFAULT = 8'h01;
  localparam logic [TOP_CFG_WIDTH-1:0] TOP_COMMAND_MASK   = 8'h00;

  localparam int STATUS_BUSY      = 0;
  localparam int STATUS_BIST_DONE = 1;
  localparam int STATUS_BIST_FAIL = 2;

  // ==========================================================================
  // Test ports
  // ==========================================================================

  localparam int SLICE_SCAN_CHAINS = 3;
  localparam int TOP_SCAN_CHAINS   = 3;
  localparam int SCAN_CHAINS       = TOP_SCAN_CHAINS + SLICES * SLICE_SCAN_CHAINS;

  // ==========================================================================
  // Slice pipeline entry
  // ==========================================================================

  // A marker carries only batch ends. A demotion rewrites the reserved slot
  // of a key evicted from the front table. A follower is a copy of a key
  // from a later batch than the lookup of that key ahead of it. It reads
  // the bank only to learn whether the key overflows, and never writes.
  typedef enum logic [1:0] {
    KIND_MARKER = 2'd0,
    KIND_KEY    = 2'd1,
    KIND_DEMOTE = 2'd2,
    KIND_FOLLOW = 2'd3
  } entry_kind_t;

  localparam int BATCH_WIDTH = 4;

  typedef struct packed {
    entry_kind_t            kind;
    logic [KEY_WIDTH-1:0]   key;
    logic [BANK_WIDTH-1:0]  bank;
    logic [ROW_WIDTH-1:0]   row;
    logic [COUNT_WIDTH-1:0] count;
    logic [ENDS_WIDTH-1:0]  ends;
    logic [BATCH_WIDTH-1:0] batch;
  } entry_t;

  // ==========================================================================
  // Functions
  // ==========================================================================

  function automatic logic [HASH_WIDTH-1:0] key_hash(input logic [KEY_WIDTH-1:0] key);
    logic [HASH_WIDTH-1:0] hash;
    hash = '0;
    for (int i = 0; i < KEY_WIDTH; i++) begin
      hash[i % HASH_WIDTH] ^= key[i];
    end
    return hash;
  endfunction

  function automatic logic [COUNT_WIDTH-1:0] count_add(
    input logic [COUNT_WIDTH-1:0] a,
    input logic [COUNT_WIDTH-1:0] b
  );
    logic [COUNT_WIDTH:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[COUNT_WIDTH] ? COUNT_MAX : sum[COUNT_WIDTH-1:0];
  endfunction

endpackage
