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

  input  logic                                   accept,
  input  logic [LANES-1:0]                       accept_mask,
  input  logic                                   accept_last,
  input  logic                                   accept_reserve,
  input  logic [LANES-1:0][KEY_WIDTH-1:0]        write_key,
  input  logic [LANES-1:0][BEAT_COUNT_WIDTH-1:0] write_count,
  output logic                                   marker_risk,
  output logic                                   read,
  output logic                                   end_absorbed,
  output logic                                   returned,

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

  logic                                   write;
  logic [LANES-1:0]                       write_mask;
  logic                                   write_last;
  logic                                   write_reserve;

  logic                                   tail_is_key;
  logic [KEY_WIDTH-1:0]                   tail_key;
  logic [COUNT_WIDTH-1:0]                 tail_count;
  logic [ENDS_WIDTH-1:0]                  tail_ends;

  logic [LANES-1:0]                       key_match;
  logic [BEAT_COUNT_WIDTH-1:0]            mask_count;
  logic [LANES-1:0][BEAT_COUNT_WIDTH-1:0] mask_rank;
  logic [1:0]                             no_fresh;
  logic                                   end_early;

  logic [INGRESS_DEPTH-1:0][LANES-1:0]    plain_at;
  logic [INGRESS_DEPTH-1:0][LANES-1:0]    shifted_at;
  logic [INGRESS_DEPTH-1:0]               marker_at;
  logic [INGRESS_DEPTH-1:0]               tail_at;

  typedef struct packed {
    logic [FILL_WIDTH-1:0]                    fill;
    logic                                     valid;
    logic [POINTER_WIDTH-1:0]                 write_pointer;
    logic [POINTER_WIDTH-1:0]                 tail_pointer;
    logic                                     returned;
    logic [INGRESS_DEPTH-1:0]                 key_write;
    logic [INGRESS_DEPTH-1:0]                 flag_write;
    logic [INGRESS_DEPTH-1:0][FLAG_WIDTH-1:0] flags;
    logic [BANK_COUNT-1:0][KEY_WIDTH-1:0]     bank_key;
    logic                                     tail_load;
    logic [KEY_WIDTH-1:0]                     tail_key;
    logic [FLAG_WIDTH-1:0]                    tail_flags;
  } update_t;

  update_t                                  update_case [2];
  update_t                                  update;

  // ==========================================================================
  // Beat register
  // ==========================================================================

  // The crossbar only accepts a beat against this queue's credit, so the
  // registered beat is always written in the next cycle and no stall
  // decision comes back to the entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= 1'b0;
    end else begin
      write <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_mask    <= accept_mask;
      write_last    <= accept_last;
      write_reserve <= accept_reserve;
    end
  end

  // ==========================================================================
  // Credit return
  // ==========================================================================

  // A batch end without a key for this queue needs a marker place only when
  // the queue can be empty at the write or its tail can hold 7 ends. The
  // crossbar registers marker_risk, and a beat accepted one cycle later is
  // written two cycles after the state seen here, so the bound allows two
  // reads and two bumps.
  assign marker_risk = fill <= FILL_WIDTH'(2) || tail_ends >= ENDS_MAX - ENDS_WIDTH'(2);

  // The need assumes no tail merge, so some credits come back after the
  // write. A read, and a reserved marker place that the entries absorb, go
  // back in their cycle; the latter is known from registers, because the end
  // rides on the tail or on the entry being read whenever the queue holds an
  // entry with ends below 7. A tail merge depends on the key compare, so its
  // place goes back one cycle later.
  assign read         = in_valid && in_ready;
  assign end_absorbed = write && write_last && write_reserve && write_mask == '0 && fill != '0
                        && tail_ends != ENDS_MAX;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= 1'b0;
    end else begin
      returned <= update.returned;
    end
  end

  // ==========================================================================
  // Beat terms without read
  // ==========================================================================

  // Keys of one beat are distinct, so at most one lane hits the tail. Slot
  // positions are worked out from the mask alone, for both outcomes of the
  // tail compare, which keeps the compare off the adders.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam logic [LANES-1:0] BELOW = LANES'((1 << lane) - 1);

    assign key_match[lane] = write_key[lane] == tail_key;
    assign mask_rank[lane] = BEAT_COUNT_WIDTH'($countones(write_mask & BELOW));
  end

  assign mask_count  = BEAT_COUNT_WIDTH'($countones(write_mask));
  assign no_fresh[0] = mask_count == '0;
  assign no_fresh[1] = mask_count == BEAT_COUNT_WIDTH'(1);

  // A batch end with no key for this queue rides on the last entry when that
  // entry is on offer to the slice, and counts if the slice reads it in this
  // cycle. Otherwise it goes on the waiting tail, else on a marker.
  assign end_early = write && write_last && mask_count == '0 && fill == FILL_WIDTH'(1)
                     && tail_ends != ENDS_MAX;

  for (genvar slot = 0; slot < INGRESS_DEPTH; slot++) begin : g_slot
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [POINTER_WIDTH-1:0] plain_slot;
      logic [POINTER_WIDTH-1:0] shifted_slot;

      assign plain_slot             = write_pointer + POINTER_WIDTH'(mask_rank[lane]);
      assign shifted_slot           = tail_pointer + POINTER_WIDTH'(mask_rank[lane]);
      assign plain_at[slot][lane]   = plain_slot == POINTER_WIDTH'(slot);
      assign shifted_at[slot][lane] = shifted_slot == POINTER_WIDTH'(slot);
    end

    assign marker_at[slot] = write_pointer == POINTER_WIDTH'(slot);
    assign tail_at[slot]   = tail_pointer == POINTER_WIDTH'(slot);
  end

  // ==========================================================================
  // Next state for each value of read
  // ==========================================================================

  // in_ready arrives late from the slice. Every next state and clock-gate
  // enable below is built for read = 0 and for read = 1, and read only picks
  // one of the two at the registers.
  for (genvar read_case = 0; read_case < 2; read_case++) begin : g_read
    logic                                     tail_waiting;
    logic                                     can_merge;
    logic                                     end_delivered;
    logic [LANES-1:0]                         hit;
    logic [LANES-1:0]                         fresh;
    logic [LANES-1:0][BEAT_COUNT_WIDTH-1:0]   hit_part;
    logic [BEAT_COUNT_WIDTH-1:0]              hit_count;
    logic [LANES-1:0]                         hit_before;
    logic [LANES-1:0]                         fresh_later;
    logic [LANES-1:0]                         last_fresh;
    logic [1:0]                               bump_case;
    logic [1:0]                               marker_case;
    logic [1:0][BEAT_COUNT_WIDTH-1:0]         added_case;
    logic [1:0][FILL_WIDTH-1:0]               fill_case;
    logic                                     bump;
    logic                                     marker;
    logic [POINTER_WIDTH-1:0]                 added;
    logic [FILL_WIDTH-1:0]                    fill_next;
    logic [INGRESS_DEPTH-1:0][LANES-1:0]      lane_write;
    logic [INGRESS_DEPTH-1:0]                 marker_write;
    logic [INGRESS_DEPTH-1:0]                 tail_write;
    logic [INGRESS_DEPTH-1:0]                 key_write;
    logic [INGRESS_DEPTH-1:0]                 flag_write;
    logic [INGRESS_DEPTH-1:0][FLAG_WIDTH-1:0] flag_next;
    logic [BANK_COUNT-1:0][KEY_WIDTH-1:0]     bank_key;
    logic [KEY_WIDTH-1:0]                     tail_key_next;
    logic [FLAG_WIDTH-1:0]                    tail_flags_next;

    // ------------------------------------------------------------------------
    // Tail merge and batch end
    // ------------------------------------------------------------------------

    // The youngest entry can change only while it is not being read
    assign tail_waiting = fill >= FILL_WIDTH'(2) || (fill == FILL_WIDTH'(1) && read_case == 0);
    assign can_merge    = tail_waiting && tail_is_key && tail_ends == '0;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      localparam logic [LANES-1:0] BELOW = LANES'((1 << lane) - 1);
      localparam logic [LANES-1:0] ABOVE = ~LANES'((2 << lane) - 1);

      assign hit[lane]         = write_mask[lane] && can_merge && key_match[lane];
      assign fresh[lane]       = write_mask[lane] && !hit[lane];
      assign hit_part[lane]    = hit[lane] ? write_count[lane] : '0;
      assign hit_before[lane]  = |(hit & BELOW);
      assign fresh_later[lane] = |(fresh & ABOVE);
      assign last_fresh[lane]  = fresh[lane] && !fresh_later[lane];
    end

    assign hit_count     = hit_part[0] | hit_part[1] | hit_part[2] | hit_part[3];
    assign end_delivered = end_early && read_case == 1;

    // Both outcomes of the tail compare are worked out ahead, and the compare
    // selects one, so the fill and pointer adders stay off its path
    for (genvar merged = 0; merged < 2; merged++) begin : g_case
      assign bump_case[merged]   = write_last && no_fresh[merged] && tail_waiting && tail_ends != ENDS_MAX
                                   && !end_delivered;
      assign marker_case[merged] = write_last && no_fresh[merged] && !bump_case[merged] && !end_delivered;
      assign added_case[merged]  = mask_count - BEAT_COUNT_WIDTH'(merged) + BEAT_COUNT_WIDTH'(marker_case[merged]);
      assign fill_case[merged]   = fill - FILL_WIDTH'(read_case) + (write ? FILL_WIDTH'(added_case[merged]) : '0);
    end

    assign bump      = |hit ? bump_case[1] : bump_case[0];
    assign marker    = |hit ? marker_case[1] : marker_case[0];
    assign added     = POINTER_WIDTH'(|hit ? added_case[1] : added_case[0]);
    assign fill_next = |hit ? fill_case[1] : fill_case[0];

    // ------------------------------------------------------------------------
    // Entry writes
    // ------------------------------------------------------------------------

    for (genvar slot = 0; slot < INGRESS_DEPTH; slot++) begin : g_slot
      logic [LANES-1:0]      lane_hit;
      logic [FLAG_WIDTH-1:0] flags;

      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign lane_hit[lane] = write && fresh[lane]
                                && (hit_before[lane] ? shifted_at[slot][lane] : plain_at[slot][lane]);
      end

      assign lane_write[slot]   = lane_hit;
      assign marker_write[slot] = write && marker && marker_at[slot];
      assign tail_write[slot]   = write && (|hit || bump) && tail_at[slot];
      assign key_write[slot]    = |lane_hit;
      assign flag_write[slot]   = key_write[slot] || marker_write[slot] || tail_write[slot];

      // Flags by priority: marker, tail, key
      always_comb begin
        flags = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_hit[lane]) begin
            flags = {1'b1, COUNT_WIDTH'(write_count[lane]), ENDS_WIDTH'(write_last && !fresh_later[lane])};
          end
        end
        if (tail_write[slot]) begin
          flags = {tail_is_key, count_add(tail_count, COUNT_WIDTH'(hit_count)), tail_ends + ENDS_WIDTH'(bump)};
        end
        if (marker_write[slot]) begin
          flags = {1'b0, COUNT_WIDTH'(0), ENDS_WIDTH'(1)};
        end
      end

      assign flag_next[slot] = flags;
    end

    // Slot s belongs to bank s mod BANK_COUNT. The entries of one beat take
    // consecutive slots, so each bank takes at most one lane and a slot only
    // needs its bank's key.
    for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_bank
      logic [LANES-1:0]     bank_select;
      logic [KEY_WIDTH-1:0] key;

      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [INGRESS_DEPTH/BANK_COUNT-1:0] slot_select;

        for (genvar member = 0; member < INGRESS_DEPTH / BANK_COUNT; member++) begin : g_member
          assign slot_select[member] = lane_write[bank + member*BANK_COUNT][lane];
        end

        assign bank_select[lane] = |slot_select;
      end

      always_comb begin
        key = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          key = key | ({KEY_WIDTH{bank_select[lane]}} & write_key[lane]);
        end
      end

      assign bank_key[bank] = key;
    end

    // ------------------------------------------------------------------------
    // Youngest entry
    // ------------------------------------------------------------------------

    always_comb begin
      tail_key_next   = '0;
      tail_flags_next = {tail_is_key, tail_count, tail_ends};
      for (int lane = 0; lane < LANES; lane++) begin
        tail_key_next = tail_key_next | ({KEY_WIDTH{last_fresh[lane]}} & write_key[lane]);
        if (last_fresh[lane]) begin
          tail_flags_next = {1'b1, COUNT_WIDTH'(write_count[lane]), ENDS_WIDTH'(write_last)};
        end
      end
      if (|hit || bump) begin
        if (!(|fresh)) begin
          tail_flags_next = {tail_is_key, count_add(tail_count, COUNT_WIDTH'(hit_count)), tail_ends + ENDS_WIDTH'(bump)};
        end
      end
      if (marker) begin
        tail_flags_next = {1'b0, COUNT_WIDTH'(0), ENDS_WIDTH'(1)};
      end
    end

    // ------------------------------------------------------------------------
    // Outcome for this value
    // ------------------------------------------------------------------------

    // In the field order of update_t, since Icarus takes no named
    // assignment pattern here
    assign update_case[read_case] = {
      fill_next,
      fill_next != '0,
      POINTER_WIDTH'(write_pointer + added),
      POINTER_WIDTH'(tail_pointer + added),
      write && |hit,
      key_write,
      flag_write,
      flag_next,
      bank_key,
      write && |fresh,
      tail_key_next,
      tail_flags_next
    };
  end

  // ==========================================================================
  // Read select
  // ==========================================================================

  assign update = update_case[read];

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar slot = 0; slot < INGRESS_DEPTH; slot++) begin : g_entry
    logic [KEY_WIDTH-1:0]  stored_key;
    logic [FLAG_WIDTH-1:0] stored_flags;

    ddu_clock_gate u_key_gate (
      .clk       (clk),
      .enable    (update.key_write[slot]),
      .scan_en   (scan_en),
      .gated_clk (key_clk[slot])
    );

    ddu_clock_gate u_flag_gate (
      .clk       (clk),
      .enable    (update.flag_write[slot]),
      .scan_en   (scan_en),
      .gated_clk (flag_clk[slot])
    );

    always_ff @(posedge key_clk[slot]) begin
      stored_key <= update.bank_key[slot % BANK_COUNT];
    end

    always_ff @(posedge flag_clk[slot]) begin
      stored_flags <= update.flags[slot];
    end

    assign entry_key[slot]    = stored_key;
    assign entry_is_key[slot] = stored_flags[FLAG_WIDTH-1];
    assign entry_count[slot]  = stored_flags[ENDS_WIDTH +: COUNT_WIDTH];
    assign entry_ends[slot]   = stored_flags[ENDS_WIDTH-1:0];
  end

  // Youngest entry
  // The youngest entry's key and flags are kept in their own registers as
  // well, so the tail compare needs no read through tail_pointer. The key
  // register takes the last new key of each beat and is stale only while the
  // youngest entry is a marker, which never merges.
  ddu_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (update.tail_load),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_key <= update.tail_key;
  end

  always_ff @(posedge clk) begin
    if (write) begin
      {tail_is_key, tail_count, tail_ends} <= update.tail_flags;
    end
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
        write_pointer <= update.write_pointer;
        tail_pointer  <= update.tail_pointer;
      end
      fill     <= update.fill;
      in_valid <= update.valid;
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
