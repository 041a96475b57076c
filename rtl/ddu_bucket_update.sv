// ============================================================================
// ddu_bucket_update.sv : bucket compare, outcome and new word
// ============================================================================

module ddu_bucket_update
  import ddu_pkg::*;
(
  input  entry_kind_t            kind,
  input  logic [KEY_WIDTH-1:0]   key,
  input  logic [COUNT_WIDTH-1:0] count,
  input  bank_word_t             word,
  input  logic [COUNT_WIDTH-1:0] threshold,
  input  logic                   promotion_room,

  output logic                   write,
  output bank_word_t             write_word,
  output logic                   result,
  output logic                   overflow,
  output logic                   promote,
  output logic [COUNT_WIDTH-1:0] promote_count
);

  logic                   match0;
  logic                   match1;
  logic                   found;
  logic                   held;
  logic                   free;
  logic [COUNT_WIDTH-1:0] found_count;
  logic [COUNT_WIDTH-1:0] sum0;
  logic [COUNT_WIDTH-1:0] sum1;
  logic [COUNT_WIDTH-1:0] new_count;
  logic                   promote_enabled;
  logic                   target;
  slot_t                  new_slot;

  // ==========================================================================
  // Slot compare
  // ==========================================================================

  assign match0 = word.slot0.valid && word.slot0.key == key;
  assign match1 = word.slot1.valid && word.slot1.key == key;
  assign found  = match0 || match1;

  // Count 0 marks a key held in the front table
  assign found_count = match0 ? word.slot0.count : word.slot1.count;
  assign held        = found && found_count == '0;
  assign free        = !word.slot0.valid || !word.slot1.valid;

  assign sum0      = count_add(word.slot0.count, count);
  assign sum1      = count_add(word.slot1.count, count);
  assign new_count = found ? (match0 ? sum0 : sum1) : count;

  // ==========================================================================
  // Outcome
  // ==========================================================================

  // A demotion writes 1 plus the copies merged into it and never promotes.
  // With T = 1 a promoting demotion would evict the next victim at once and
  // hold off lookups for good.
  assign promote_enabled = kind == KIND_KEY && threshold != '0 && promotion_room
                           && (found ? !held : free);
  assign promote         = promote_enabled && new_count >= threshold;
  assign promote_count   = new_count;

  // A follower's read may come before the write of the lookup ahead of it.
  // Slots are freed only by a clear and no other key writes the bucket in
  // between, so a full bucket without the key still means overflow.
  assign result   = (kind == KIND_KEY && !found) || (kind == KIND_FOLLOW && !found && !free);
  assign overflow = !free;

  always_comb begin
    write = 1'b0;
    case (kind)
      KIND_KEY:    write = found ? !held : free;
      KIND_DEMOTE: write = found;
      default:     write = 1'b0;
    endcase
  end

  // ==========================================================================
  // New word
  // ==========================================================================

  assign target = found ? !match0 : word.slot0.valid;

  always_comb begin
    new_slot.valid = 1'b1;
    new_slot.key   = key;
    if (kind == KIND_DEMOTE) begin
      new_slot.count = count;
    end else if (promote) begin
      new_slot.count = '0;
    end else begin
      new_slot.count = new_count;
    end
  end

  always_comb begin
    write_word = word;
    if (target) begin
      write_word.slot1 = new_slot;
    end else begin
      write_word.slot0 = new_slot;
    end
  end

endmodule
