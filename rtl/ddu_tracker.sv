// ============================================================================
// ddu_tracker.sv : in-flight bucket ordering at the bank request
// ============================================================================

module ddu_tracker
  import ddu_pkg::*;
(
  input  logic   head_valid,
  input  entry_t head,

  input  logic   request_valid,
  input  entry_t request,
  input  logic   read_valid,
  input  entry_t read,
  input  logic   request_free,

  output logic   head_take,
  output logic   load,
  output entry_t load_entry,
  output logic   merge_request,
  output logic   merge_read,
  output logic   end_request,
  output logic   end_read,
  output logic   credit_return
);

  logic head_bucket;
  logic request_same_bucket;
  logic read_same_bucket;
  logic request_same_key;
  logic read_same_key;
  logic request_marker_join;
  logic read_marker_join;
  logic stall;
  logic merge;
  logic marker_merge;
  logic marker_head;
  logic end_join;
  logic [ENDS_WIDTH:0] request_ends_sum;
  logic [ENDS_WIDTH:0] read_ends_sum;

  // ==========================================================================
  // Compare with the entries between bank request and read data
  // ==========================================================================

  // Only lookups and demotions write the bank, so only they are compared.
  // Entries past the read data register need no compare. Their write reaches
  // the bank before a read issued now, since a write has priority at the
  // bank port and holds back a read of its bank.
  assign head_bucket = head_valid && head.kind != KIND_MARKER;

  assign request_same_bucket = head_bucket && request_valid
                               && (request.kind == KIND_KEY || request.kind == KIND_DEMOTE)
                               && request.bank == head.bank && request.row == head.row;
  assign read_same_bucket    = head_bucket && read_valid
                               && (read.kind == KIND_KEY || read.kind == KIND_DEMOTE)
                               && read.bank == head.bank && read.row == head.row;

  // A copy joins the entry of its key. From the same batch, or into a
  // demotion, it leaves only its batch ends behind, as a marker. From a later
  // batch it follows the lookup as a follower, which gives the key's overflow
  // result in its own batch. Every other entry of the bucket holds the head
  // back.
  assign request_same_key = head.kind == KIND_KEY && request.key == head.key;
  assign read_same_key    = head.kind == KIND_KEY && read.key == head.key;

  assign request_marker_join = request.kind == KIND_DEMOTE || request.batch == head.batch;
  assign read_marker_join    = read.kind == KIND_DEMOTE || read.batch == head.batch;

  assign merge_request = request_free && request_same_bucket && request_same_key;
  assign merge_read    = request_free && read_same_bucket && read_same_key;
  assign merge         = merge_request || merge_read;
  assign marker_merge  = (merge_request && request_marker_join) || (merge_read && read_marker_join);

  assign stall = (request_same_bucket && !request_same_key)
                 || (read_same_bucket && !read_same_key);

  // ==========================================================================
  // Load of the bank request register
  // ==========================================================================

  // A marker's batch ends join the entry just ahead of it when that entry
  // holds an output credit and the sum fits, so the end leaves with that
  // entry's result instead of a cycle later.
  assign marker_head      = head_valid && head.kind == KIND_MARKER;
  assign request_ends_sum = {1'b0, request.ends} + {1'b0, head.ends};
  assign read_ends_sum    = {1'b0, read.ends} + {1'b0, head.ends};
  assign end_request      = marker_head && request_free && request_valid && request.kind != KIND_DEMOTE
                            && !request_ends_sum[ENDS_WIDTH];
  assign end_read         = marker_head && request_free && !request_valid && read_valid
                            && read.kind != KIND_DEMOTE && !read_ends_sum[ENDS_WIDTH];
  assign end_join         = end_request || end_read;

  assign head_take     = head_valid && request_free && !stall;
  assign load          = head_take && !end_join && (!marker_merge || head.ends != '0);
  assign credit_return = head_take && (end_join || (marker_merge && head.ends == '0));

  always_comb begin
    load_entry = head;
    if (marker_merge) begin
      load_entry.kind = KIND_MARKER;
    end else if (merge) begin
      load_entry.kind = KIND_FOLLOW;
    end
  end

endmodule
