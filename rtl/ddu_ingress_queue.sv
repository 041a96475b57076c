// ============================================================================
// ddu_ingress_queue.sv : ingress queue of one slice
// ============================================================================

module ddu_ingress_queue
  import ddu_pkg::*;
#(
  parameter int BEAT_COUNT_WIDTH = $clog2(LANES + 1)
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic                                   write,
  input  logic [LANES-1:0]                       write_mask,
  input  logic [LANES-1:0][KEY_WIDTH-1:0]        write_key,
  input  logic [LANES-1:0][BEAT_COUNT_WIDTH-1:0] write_count,
  input  logic                                   write_last,
  input  logic [BEAT_COUNT_WIDTH-1:0]            write_need,
  output logic                                   room_ok,

  output logic                                   in_valid,
  input  logic                                   in_ready,
  output logic                                   in_is_key,
  output logic [KEY_WIDTH-1:0]                   in_key,
  output logic [BANK_WIDTH-1:0]                  in_bank,
  output logic [ROW_WIDTH-1:0]                   in_row,
  output logic [COUNT_WIDTH-1:0]                 in_count,
  output logic [ENDS_WIDTH-1:0]                  in_ends
);

  localparam int POINTER_WIDTH = $clog2(INGRESS_DEPTH);
  localparam int FILL_WIDTH    = $clog2(INGRESS_DEPTH + 1);
  localparam int ROOM_WIDTH    = $clog2(INGRESS_DEPTH + 2);
  localparam int FLAG_WIDTH    = 1 + COUNT_WIDTH + ENDS_WIDTH;

  logic [KEY_WIDTH-1:0]     entry_key  [INGRESS_DEPTH];
  logic                     entry_is_key [INGRESS_DEPTH];
  logic [COUNT_WIDTH-1:0]   entry_count [INGRESS_DEPTH];
  logic [ENDS_WIDTH-1:0]    entry_ends [INGRESS_DEPTH];
  logic [INGRESS_DEPTH-1:0] key_clk;
  logic [INGRESS_DEPTH-1:0] flag_clk;

  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] tail_pointer;
  logic [FILL_WIDTH-1:0]    fill;
  logic [FILL_WIDTH-1:0]    fill_next;

  logic                                   read;
  logic [ROOM_WIDTH-1:0]                  room;
  logic                                   tail_waiting;
  logic                                   tail_is_key;
  logic [KEY_WIDTH-1:0]                   tail_key;
  logic [COUNT_WIDTH-1:0]                 tail_count;
  logic [ENDS_WIDTH-1:0]                  tail_ends;
  logic                                   can_merge;
  logic [LANES-1:0]                       hit;
  logic [LANES-1:0]                       fresh;
  logic [BEAT_COUNT_WIDTH-1:0]            hit_count;
  logic [BEAT_COUNT_WIDTH-1:0]            mask_count;
  logic [LANES-1:0][BEAT_COUNT_WIDTH-1:0] mask_rank;
  logic [LANES-1:0]                       hit_before;
  logic [LANES-1:0]                       fresh_later;
  logic                                   bump;
  logic [1:0]                             no_fresh;
  logic [1:0]                             bump_case;
  logic [1:0]                             marker_case;
  logic [1:0][BEAT_COUNT_WIDTH-1:0]       added_case;
  logic [1:0][FILL_WIDTH-1:0]             fill_case;
  logic                                   marker;
  logic [POINTER_WIDTH-1:0]               added;

  logic [INGRESS_DEPTH-1:0][LANES-1:0]       lane_write;
  logic [INGRESS_DEPTH-1:0]                  marker_write;
  logic [INGRESS_DEPTH-1:0]                  tail_write;
  logic [INGRESS_DEPTH-1:0]                  key_write;
  logic [INGRESS_DEPTH-1:0]                  flag_write;
  logic [INGRESS_DEPTH-1:0][KEY_WIDTH-1:0]   key_next;
  logic [INGRESS_DEPTH-1:0][FLAG_WIDTH-1:0]  flag_next;

  // ==========================================================================
  // Room
  // ==========================================================================

  // The need assumes no tail merge, so a beat never stalls on the compare
  // below. Only the fill, the read and the need cross to the beat's stall.
  assign read    = in_valid && in_ready;
  assign room    = ROOM_WIDTH'(INGRESS_DEPTH) - ROOM_WIDTH'(fill) + ROOM_WIDTH'(read);
  assign room_ok = ROOM_WIDTH'(write_need) <= room;

  // ==========================================================================
  // Tail merge and batch end
  // ==========================================================================

  // The youngest entry can change only while it is not being read
  assign tail_waiting = fill >= FILL_WIDTH'(2) || (fill == FILL_WIDTH'(1) && !read);
  assign tail_key     = entry_key[tail_pointer];
  assign tail_is_key  = entry_is_key[tail_pointer];
  assign tail_count   = entry_count[tail_pointer];
  assign tail_ends    = entry_ends[tail_pointer];
  assign can_merge    = tail_waiting && tail_is_key && tail_ends == '0;

  // Keys of one beat are distinct, so at most one lane hits the tail. Slot
  // positions are worked out from the mask alone, for both outcomes, and
  // the compare only picks one, which keeps it off the adders.
  always_comb begin
    mask_count = '0;
    hit_count  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      hit[lane]       = write_mask[lane] && can_merge && write_key[lane] == tail_key;
      fresh[lane]     = write_mask[lane] && !hit[lane];
      mask_rank[lane] = mask_count;
      hit_count       = hit_count | (hit[lane] ? write_count[lane] : '0);
      mask_count      = mask_count + BEAT_COUNT_WIDTH'(write_mask[lane]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      hit_before[lane]  = 1'b0;
      fresh_later[lane] = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        if (other < lane) begin
          hit_before[lane] = hit_before[lane] || hit[other];
        end
        if (other > lane) begin
          fresh_later[lane] = fresh_later[lane] || fresh[other];
        end
      end
    end
    no_fresh[0] = mask_count == '0;
    no_fresh[1] = mask_count == BEAT_COUNT_WIDTH'(1);
  end

  // A batch end with no new entry goes on the waiting tail, else on a marker.
  // Both outcomes of the tail compare are worked out ahead, and the compare
  // selects one, so the fill and pointer adders stay off its path.
  always_comb begin
    for (int merged = 0; merged < 2; merged++) begin
      bump_case[merged]   = write_last && no_fresh[merged] && tail_waiting && tail_ends != ENDS_MAX;
      marker_case[merged] = write_last && no_fresh[merged] && !bump_case[merged];
      added_case[merged]  = mask_count - BEAT_COUNT_WIDTH'(merged) + BEAT_COUNT_WIDTH'(marker_case[merged]);
      fill_case[merged]   = fill - FILL_WIDTH'(read) + (write ? FILL_WIDTH'(added_case[merged]) : '0);
    end
  end

  assign bump      = |hit ? bump_case[1] : bump_case[0];
  assign marker    = |hit ? marker_case[1] : marker_case[0];
  assign added     = POINTER_WIDTH'(|hit ? added_case[1] : added_case[0]);
  assign fill_next = |hit ? fill_case[1] : fill_case[0];

  // ==========================================================================
  // Entry writes
  // ==========================================================================

  always_comb begin
    logic [POINTER_WIDTH-1:0] plain_slot;
    logic [POINTER_WIDTH-1:0] shifted_slot;
    for (int slot = 0; slot < INGRESS_DEPTH; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        plain_slot   = write_pointer + POINTER_WIDTH'(mask_rank[lane]);
        shifted_slot = tail_pointer + POINTER_WIDTH'(mask_rank[lane]);
        lane_write[slot][lane] = write && fresh[lane]
                                 && (hit_before[lane] ? shifted_slot == POINTER_WIDTH'(slot)
                                                      : plain_slot == POINTER_WIDTH'(slot));
      end
      marker_write[slot] = write && marker && write_pointer == POINTER_WIDTH'(slot);
      tail_write[slot]   = write && (|hit || bump) && tail_pointer == POINTER_WIDTH'(slot);
      key_write[slot]    = |lane_write[slot];
      flag_write[slot]   = key_write[slot] || marker_write[slot] || tail_write[slot];
    end
  end

  // New keys are selected by AND-OR, the flags by priority: marker, tail, key
  always_comb begin
    for (int slot = 0; slot < INGRESS_DEPTH; slot++) begin
      key_next[slot]  = '0;
      flag_next[slot] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        key_next[slot] = key_next[slot] | ({KEY_WIDTH{lane_write[slot][lane]}} & write_key[lane]);
        if (lane_write[slot][lane]) begin
          flag_next[slot] = {1'b1,
                             COUNT_WIDTH'(write_count[lane]),
                             ENDS_WIDTH'(write_last && !fresh_later[lane])};
        end
      end
      if (tail_write[slot]) begin
        flag_next[slot] = {tail_is_key,
                           count_add(tail_count, COUNT_WIDTH'(hit_count)),
                           tail_ends + ENDS_WIDTH'(bump)};
      end
      if (marker_write[slot]) begin
        flag_next[slot] = {1'b0, COUNT_WIDTH'(0), ENDS_WIDTH'(1)};
      end
    end
  end

  for (genvar slot = 0; slot < INGRESS_DEPTH; slot++) begin : g_entry
    logic [KEY_WIDTH-1:0]  stored_key;
    logic [FLAG_WIDTH-1:0] stored_flags;

    ddu_clock_gate u_key_gate (
      .clk       (clk),
      .enable    (key_write[slot]),
      .scan_en   (scan_en),
      .gated_clk (key_clk[slot])
    );

    ddu_clock_gate u_flag_gate (
      .clk       (clk),
      .enable    (flag_write[slot]),
      .scan_en   (scan_en),
      .gated_clk (flag_clk[slot])
    );

    always_ff @(posedge key_clk[slot]) begin
      stored_key <= key_next[slot];
    end

    always_ff @(posedge flag_clk[slot]) begin
      stored_flags <= flag_next[slot];
    end

    assign entry_key[slot]    = stored_key;
    assign entry_is_key[slot] = stored_flags[FLAG_WIDTH-1];
    assign entry_count[slot]  = stored_flags[ENDS_WIDTH +: COUNT_WIDTH];
    assign entry_ends[slot]   = stored_flags[ENDS_WIDTH-1:0];
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      tail_pointer  <= POINTER_WIDTH'(INGRESS_DEPTH - 1);
      fill          <= '0;
      in_valid      <= 1'b0;
    end else begin
      if (read) begin
        read_pointer <= read_pointer + POINTER_WIDTH'(1);
      end
      if (write) begin
        write_pointer <= write_pointer + added;
        tail_pointer  <= tail_pointer + added;
      end
      fill     <= fill_next;
      in_valid <= fill_next != '0;
    end
  end

  // ==========================================================================
  // Head to the slice
  // ==========================================================================

  // Bank and row are folded again from the head key rather than stored
  assign in_is_key = entry_is_key[read_pointer];
  assign in_key    = entry_key[read_pointer];
  assign in_count  = entry_count[read_pointer];
  assign in_ends   = entry_ends[read_pointer];

  ddu_hash #(
    .FIELD_LSB   (BANK_LSB),
    .FIELD_WIDTH (BANK_WIDTH + ROW_WIDTH)
  ) u_hash (
    .key   (in_key),
    .field ({in_row, in_bank})
  );

endmodule
