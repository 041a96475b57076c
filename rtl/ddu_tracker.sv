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
  output logic   credit_return
);

  logic head_bucket;
  logic request_same_bucket;
  logic read_same_bucket;
  logic request_mergeable;
  logic read_mergeable;
  logic stall;
  logic merge;

  // ==========================================================================
  // Compare with the entries between bank request and read data
  // ==========================================================================

  // Entries past the read data register need no compare. Their write reaches
  // the bank before a read issued now, since a write has priority at the
  // bank port and holds back a read of its bank.
  assign head_bucket = head_valid && head.kind != KIND_MARKER;

  assign request_same_bucket = head_bucket && request_valid && request.kind != KIND_MARKER
                               && request.bank == head.bank && request.row == head.row;
  assign read_same_bucket    = head_bucket && read_valid && read.kind != KIND_MARKER
                               && read.bank == head.bank && read.row == head.row;

  // A copy joins an entry of its own batch, or a demotion of its key from any
  // batch. Every other entry of the bucket holds the head back.
  assign request_mergeable = head.kind == KIND_KEY && request.key == head.key
                             && (request.kind == KIND_DEMOTE || request.batch == head.batch);
  assign read_mergeable    = head.kind == KIND_KEY && read.key == head.key
                             && (read.kind == KIND_DEMOTE || read.batch == head.batch);

  assign merge_request = request_free && request_same_bucket && request_mergeable;
  assign merge_read    = request_free && read_same_bucket && read_mergeable;
  assign merge         = merge_request || merge_read;

  assign stall = (request_same_bucket && !request_mergeable)
                 || (read_same_bucket && !read_mergeable);

  // ==========================================================================
  // Load of the bank request register
  // ==========================================================================

  // A merged copy leaves only its batch ends behind, as a marker.
  assign head_take     = head_valid && request_free && !stall;
  assign load          = head_take && (!merge || head.ends != '0);
  assign credit_return = head_take && merge && head.ends == '0;

  always_comb begin
    load_entry = head;
    if (merge) begin
      load_entry.kind = KIND_MARKER;
    end
  end

endmodule
