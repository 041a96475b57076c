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

  input  logic                                   offer,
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
  localparam int BANK_COUNT    = LANES;

  logic [KEY_WIDTH-1:0]     entry_key  [INGRESS_DEPTH];
  logic                     entry_is_key [INGRESS_DEPTH];
  logic [COUNT_WIDTH-1:0]   entry_count [INGRESS_DEPTH];
  logic [ENDS_WIDTH-1:0]    entry_ends [INGRESS_DEPTH];
  logic [INGRESS_DEPTH-1:0] key_clk;
  logic [INGRESS_DEPTH-1:0] flag_clk;
  logic                     tail_clk;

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
  logic                                   end_early;
  logic                                   end_delivered;
  logic                                   end_sent;
  logic                                   end_skip;
  logic [POINTER_WIDTH-1:0]               added;

  logic [INGRESS_DEPTH-1:0][LANES-1:0]       lane_write;
  logic [INGRESS_DEPTH-1:0]                  marker_write;
  logic [INGRESS_DEPTH-1:0]                  tail_write;
  logic [INGRESS_DEPTH-1:0]                  key_write;
  logic [INGRESS_DEPTH-1:0]                  flag_write;
  logic [BANK_COUNT-1:0][LANES-1:0]         bank_select;
  logic [BANK_COUNT-1:0][KEY_WIDTH-1:0]      bank_key;
  logic [LANES-1:0]                          last_fresh;
  logic                                      tail_load;
  logic [KEY_WIDTH-1:0]                      tail_key_next;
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

  // A batch end with no key for this queue rides on the last entry when that
  // entry is offered to the slice, and counts if the slice reads it in this
  // cycle. The offer leaves in_ready out, so no path turns round at the slice.
  // A beat that stalls after its end was taken this way must not count it again.
  assign end_early     = offer && write_last && mask_count == '0 && fill == FILL_WIDTH'(1)
                         && !end_sent && tail_ends != ENDS_MAX;
  assign end_delivered = end_early && read;
  assign end_skip      = end_delivered || end_sent;

  always_ff @(posedge clk) begin
    if (!rst_n || write) begin
      end_sent <= 1'b0;
    end else if (end_delivered) begin
      end_sent <= 1'b1;
    end
  end

  // Otherwise a batch end with no new entry goes on the waiting tail, else on
  // a marker. Both outcomes of the tail compare are worked out ahead, and the
  // compare selects one, so the fill and pointer adders stay off its path.
  always_comb begin
    for (int merged = 0; merged < 2; merged++) begin
      bump_case[merged]   = write_last && no_fresh[merged] && tail_waiting && tail_ends != ENDS_MAX && !end_skip;
      marker_case[merged] = write_last && no_fresh[merged] && !bump_case[merged] && !end_skip;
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

  // Slot s belongs to bank s mod BANK_COUNT. The entries of one beat take
  // consecutive slots, so each bank takes at most one lane and a slot only
  // needs its bank's key.
  always_comb begin
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      bank_key[bank]   = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        bank_select[bank][lane] = 1'b0;
        for (int slot = bank; slot < INGRESS_DEPTH; slot += BANK_COUNT) begin
          bank_select[bank][lane] = bank_select[bank][lane] || lane_write[slot][lane];
        end
        bank_key[bank]   = bank_key[bank] | ({KEY_WIDTH{bank_select[bank][lane]}} & write_key[lane]);
      end
    end
  end

  // Flags by priority: marker, tail, key
  always_comb begin
    for (int slot = 0; slot < INGRESS_DEPTH; slot++) begin
      flag_next[slot] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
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
      stored_key <= bank_key[slot % BANK_COUNT];
    end

    always_ff @(posedge flag_clk[slot]) begin
      stored_flags <= flag_next[slot];
    end

    assign entry_key[slot]    = stored_key;
    assign entry_is_key[slot] = stored_flags[FLAG_WIDTH-1];
    assign entry_count[slot]  = stored_flags[ENDS_WIDTH +: COUNT_WIDTH];
    assign entry_ends[slot]   = stored_flags[ENDS_WIDTH-1:0];
  end

  // Youngest key
  // The youngest key is kept in its own register, which takes the last new
  // key of each beat. It is stale only while the youngest entry is a marker,
  // and a marker never merges.
  always_comb begin
    tail_key_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      last_fresh[lane] = fresh[lane] && !fresh_later[lane];
      tail_key_next    = tail_key_next | ({KEY_WIDTH{last_fresh[lane]}} & write_key[lane]);
    end
  end

  assign tail_load = write && |fresh;

  ddu_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_load),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_key <= tail_key_next;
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
  assign in_ends   = entry_ends[read_pointer] + ENDS_WIDTH'(end_early);

  ddu_hash #(
    .FIELD_LSB   (BANK_LSB),
    .FIELD_WIDTH (BANK_WIDTH + ROW_WIDTH)
  ) u_hash (
    .key   (in_key),
    .field ({in_row, in_bank})
  );

endmodule
