// ============================================================================
// ddu_merger.sv : result merge onto the output stream
// ============================================================================

module ddu_merger
  import ddu_pkg::*;
#(
  parameter int WINDOW = LANES
) (
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic                                             scan_en,

  input  logic [SLICES-1:0]                                out_valid,
  input  logic [SLICES-1:0]                                out_is_key,
  input  logic [SLICES-1:0][ENDS_WIDTH-1:0]                out_ends,
  output logic [SLICES-1:0][RELEASE_WIDTH-1:0]             queue_remove,
  output logic [SLICES-1:0][LANES-1:0][WINDOW-1:0]         queue_lane_select,
  input  logic [SLICES-1:0][LANES-1:0][KEY_WIDTH-1:0]      queue_lane_key,
  input  logic [SLICES-1:0][LANES-1:0]                     queue_lane_overflow,

  output logic                                             m_axis_tvalid,
  input  logic                                             m_axis_tready,
  output logic [LANES*LANE_WIDTH-1:0]                      m_axis_tdata,
  output logic [LANES-1:0]                                 m_axis_tkeep,
  output logic [LANES-1:0]                                 m_axis_tuser,
  output logic                                             m_axis_tlast
);

  localparam int THERMO_WIDTH     = LANES + 1;
  localparam int SKID_DEPTH       = 2;
  localparam int BANK_INDEX_WIDTH = $clog2(WINDOW);
  localparam int POINTER_WIDTH    = $clog2(OUT_DEPTH);
  localparam int FILL_WIDTH       = $clog2(OUT_DEPTH + 1);
  localparam int MEMBERS          = OUT_DEPTH / WINDOW;
  localparam int MEMBER_WIDTH     = $clog2(MEMBERS);
  localparam int FLAG_WIDTH       = 1 + ENDS_WIDTH;
  localparam int FLAG_WINDOW      = WINDOW + 1;
  localparam int STEP_MAX         = WINDOW + 1;
  localparam int ROUNDS           = 2;

  typedef struct packed {
    logic [LANES-1:0][KEY_WIDTH-1:0] key;
    logic [LANES-1:0]                keep;
    logic [LANES-1:0]                user;
    logic                            last;
  } beat_t;

  // Select
  // Counts below are thermometer codes: bit k-1 is set when the count is at
  // least k. Saturating sums of these are two gate levels deep.
  logic [SLICES-1:0][THERMO_WIDTH-1:0]      key_count;
  logic [SLICES-1:0][THERMO_WIDTH-1:0]      base;
  logic [SLICES-1:0][THERMO_WIDTH-1:0]      reach;
  logic [SLICES-1:0]                        finished;
  logic [SLICES-1:0]                        end_taken;
  logic [SLICES-1:0][RELEASE_WIDTH-1:0]     removal;
  logic [SLICES-1:0][BANK_INDEX_WIDTH-1:0]  head_bank;
  logic [SLICES-1:0][LANES-1:0]             base_lanes;
  logic [SLICES-1:0][LANES-1:0]             reach_lanes;
  logic                                     complete;
  logic [LANES-1:0]                         total;
  logic                                     issue;
  logic [SLICE_WIDTH-1:0]                   round_robin;

  // Select register
  logic                                     select_valid;
  logic                                     select_last;
  logic [LANES-1:0]                         select_keep;
  logic [SLICES-1:0][LANES-1:0]             select_base;
  logic [SLICES-1:0][LANES-1:0]             select_reach;
  logic [SLICES-1:0][BANK_INDEX_WIDTH-1:0]  select_bank;

  // Output buffer
  beat_t                                    fetched;
  beat_t                                    output_beat;
  beat_t                                    skid_beat [SKID_DEPTH];
  beat_t                                    skid_head;
  logic                                     output_valid;
  logic [1:0]                               skid_count;
  logic                                     skid_read;
  logic                                     skid_write;
  logic                                     output_free;
  logic                                     skid_empty;
  logic                                     output_from_skid;
  logic                                     output_from_fetch;
  logic                                     skid_push;
  logic                                     output_clk;
  logic [SKID_DEPTH-1:0]                    skid_clk;

  function automatic logic [THERMO_WIDTH-1:0] thermo_add(
    input logic [THERMO_WIDTH-1:0] first,
    input logic [THERMO_WIDTH-1:0] second
  );
    logic [THERMO_WIDTH:0] first_at_least;
    logic [THERMO_WIDTH:0] second_at_least;
    logic [THERMO_WIDTH-1:0] sum;
    first_at_least  = {first, 1'b1};
    second_at_least = {second, 1'b1};
    sum = '0;
    for (int count = 1; count <= THERMO_WIDTH; count++) begin
      for (int part = 0; part <= count; part++) begin
        sum[count-1] = sum[count-1] | (first_at_least[part] & second_at_least[count-part]);
      end
    end
    return sum;
  endfunction

  function automatic logic [THERMO_WIDTH-1:0] thermo_sum(input logic [SLICES-1:0][THERMO_WIDTH-1:0] counts);
    logic [3:0][THERMO_WIDTH-1:0] pairs;
    logic [1:0][THERMO_WIDTH-1:0] quads;
    for (int pair = 0; pair < 4; pair++) begin
      pairs[pair] = thermo_add(counts[2*pair], counts[2*pair+1]);
    end
    for (int quad = 0; quad < 2; quad++) begin
      quads[quad] = thermo_add(pairs[2*quad], pairs[2*quad+1]);
    end
    return thermo_add(quads[0], quads[1]);
  endfunction

  function automatic logic [RELEASE_WIDTH-1:0] thermo_count(input logic [THERMO_WIDTH-1:0] code);
    return RELEASE_WIDTH'($countones(code));
  endfunction

  if (OUT_DEPTH % WINDOW != 0) begin : g_depth_check
    $error("OUT_DEPTH must be a multiple of WINDOW");
  end

  // ==========================================================================
  // Result flags of each queue
  // ==========================================================================

  // The merger keeps the flags of every queue entry next to itself, with
  // the queue's head and fill and a registered copy of the WINDOW + 1 flags
  // at the head. The select loop (window, lane allocation, removal, next
  // window) therefore stays inside the merger. The queues hold the data
  // only and learn the removal one cycle later from queue_remove.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_queue
    logic [POINTER_WIDTH-1:0]                write_slot;
    logic [POINTER_WIDTH-1:0]                head;
    logic [FILL_WIDTH-1:0]                   available;
    logic [FLAG_WINDOW-1:0][FLAG_WIDTH-1:0]         window;
    logic [OUT_DEPTH-1:0][FLAG_WIDTH-1:0]           stored;
    logic [OUT_DEPTH-1:0]                           flag_clk;
    logic [ROUNDS-1:0][WINDOW-1:0][FLAG_WIDTH-1:0]  bank_ahead;
    logic [ROUNDS*WINDOW-1:0][FLAG_WIDTH-1:0]       ahead;
    logic [FLAG_WINDOW+STEP_MAX-1:0][FLAG_WIDTH-1:0] extended;
    logic [FLAG_WINDOW-1:0][FLAG_WIDTH-1:0]         window_next;
    logic [FLAG_WIDTH-1:0]                          incoming;
    logic [RELEASE_WIDTH-1:0]                       step;
    logic [ENDS_WIDTH-1:0]                          done;
    logic [FLAG_WINDOW-1:0]                         in_prefix;
    logic [FLAG_WINDOW-1:0]                         has_ends;
    logic [FLAG_WINDOW-1:0]                         end_here;
    logic [FLAG_WINDOW-1:0][ENDS_WIDTH-1:0]         end_value;
    logic [ENDS_WIDTH-1:0]                   end_ends;
    logic                                    end_is_marker;
    logic [SLICES-1:0]                       served_before;
    logic [SLICES-1:0][THERMO_WIDTH-1:0]     masked;
    logic [THERMO_WIDTH-1:0]                 take;

    // Flag store
    for (genvar slot = 0; slot < OUT_DEPTH; slot++) begin : g_flag
      logic [FLAG_WIDTH-1:0] flags;

      ddu_clock_gate u_flag_gate (
        .clk       (clk),
        .enable    (out_valid[slice] && write_slot == POINTER_WIDTH'(slot)),
        .scan_en   (scan_en),
        .gated_clk (flag_clk[slot])
      );

      always_ff @(posedge flag_clk[slot]) begin
        flags <= incoming;
      end

      assign stored[slot] = flags;
    end

    assign incoming = {out_is_key[slice], out_ends[slice]};

    // Entries WINDOW to 3*WINDOW-1 behind the head, one per bank in each
    // round
    for (genvar round = 0; round < ROUNDS; round++) begin : g_round
      for (genvar bank = 0; bank < WINDOW; bank++) begin : g_ahead
        logic [MEMBERS-1:0][FLAG_WIDTH-1:0] members;
        logic [MEMBER_WIDTH-1:0]            member;
        logic [MEMBER_WIDTH:0]              member_sum;

        for (genvar index = 0; index < MEMBERS; index++) begin : g_member
          assign members[index] = stored[index*WINDOW + bank];
        end

        assign member_sum = (MEMBER_WIDTH+1)'(head / POINTER_WIDTH'(WINDOW)) + (MEMBER_WIDTH+1)'(1 + round)
                            + (MEMBER_WIDTH+1)'(bank < int'(BANK_INDEX_WIDTH'(head)));
        assign member     = member_sum >= (MEMBER_WIDTH+1)'(MEMBERS) ? MEMBER_WIDTH'(member_sum - (MEMBER_WIDTH+1)'(MEMBERS))
                                                                     : MEMBER_WIDTH'(member_sum);
        assign bank_ahead[round][bank] = members[member];
      end

      for (genvar bank = 0; bank < WINDOW; bank++) begin : g_order
        assign ahead[round*WINDOW + bank] = bank_ahead[round][BANK_INDEX_WIDTH'(head) + BANK_INDEX_WIDTH'(bank)];
      end
    end

    // Window positions 0 to FLAG_WINDOW+STEP_MAX-1 in the current cycle; the
    // result written in this cycle lands at position available
    for (genvar position = 0; position < FLAG_WINDOW + STEP_MAX; position++) begin : g_extended
      if (position < FLAG_WINDOW) begin : g_window
        assign extended[position] = out_valid[slice] && available == FILL_WIDTH'(position) ? incoming
                                                                                          : window[position];
      end else begin : g_beyond
        assign extended[position] = out_valid[slice] && available == FILL_WIDTH'(position) ? incoming
                                                                                          : ahead[position-WINDOW];
      end
    end

    assign step = removal[slice];

    for (genvar offset = 0; offset < FLAG_WINDOW; offset++) begin : g_next
      logic [STEP_MAX:0][FLAG_WIDTH-1:0] candidates;

      for (genvar shift = 0; shift <= STEP_MAX; shift++) begin : g_shift
        assign candidates[shift] = extended[offset + shift];
      end

      assign window_next[offset] = candidates[step];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_slot <= '0;
        head       <= '0;
        available  <= '0;
      end else begin
        if (out_valid[slice]) begin
          write_slot <= write_slot == POINTER_WIDTH'(OUT_DEPTH - 1) ? '0 : write_slot + POINTER_WIDTH'(1);
        end
        head      <= POINTER_WIDTH'(({1'b0, head} + (POINTER_WIDTH+1)'(step)) % (POINTER_WIDTH+1)'(OUT_DEPTH));
        available <= available + FILL_WIDTH'(out_valid[slice]) - FILL_WIDTH'(step);
      end
    end

    // Positions at or beyond available are never used, so the window needs
    // no reset
    always_ff @(posedge clk) begin
      window <= window_next;
    end

    assign head_bank[slice] = BANK_INDEX_WIDTH'(head);

    // Current batch
    // A queue that has passed the end of the current batch offers nothing. In
    // the others, the batch runs up to and including the first entry with
    // ends above zero. Markers always carry ends, so the keys come first and
    // the key count is read straight off the window. The last window
    // position is never given a lane. It is read only for a marker that
    // follows four keys of the batch, which then leaves with them, because
    // otherwise that batch end would need an empty beat of its own.
    for (genvar offset = 0; offset < FLAG_WINDOW; offset++) begin : g_offset
      logic [FLAG_WIDTH-1:0] flags;

      assign flags = window[offset];
      assign has_ends[offset] = flags[ENDS_WIDTH-1:0] != '0;

      if (offset == 0) begin : g_first
        assign in_prefix[offset] = done == '0 && available != '0;
      end else begin : g_later
        assign in_prefix[offset] = in_prefix[offset-1] && !has_ends[offset-1]
                                   && available > FILL_WIDTH'(offset);
      end

      if (offset < WINDOW) begin : g_lane_position
        assign key_count[slice][offset] = in_prefix[offset] && flags[FLAG_WIDTH-1];
        assign end_here[offset]         = in_prefix[offset] && has_ends[offset];
      end else begin : g_marker_position
        assign end_here[offset]         = in_prefix[offset] && has_ends[offset] && !flags[FLAG_WIDTH-1];
      end

      assign end_value[offset] = end_here[offset] ? flags[ENDS_WIDTH-1:0] : '0;
    end

    for (genvar count = WINDOW; count < THERMO_WIDTH; count++) begin : g_unused_count
      assign key_count[slice][count] = 1'b0;
    end

    always_comb begin
      end_ends      = '0;
      end_is_marker = 1'b0;
      for (int offset = 0; offset < FLAG_WINDOW; offset++) begin
        end_ends = end_ends | end_value[offset];
        if (end_here[offset] && !key_count[slice][offset]) begin
          end_is_marker = 1'b1;
        end
      end
    end

    // Lane allocation
    // Queues are served in round-robin order from round_robin. Each takes as
    // many lanes as it has keys, up to the lanes left. base is the sum of the
    // keys offered by the queues served before, reach adds the queue's own.
    for (genvar other = 0; other < SLICES; other++) begin : g_other
      assign served_before[other] = SLICE_WIDTH'(other - int'(round_robin))
                                    < SLICE_WIDTH'(slice - int'(round_robin));
      assign masked[other]        = served_before[other] ? key_count[other] : '0;
    end

    assign base[slice]  = thermo_sum(masked);
    assign reach[slice] = thermo_add(base[slice], key_count[slice]);
    assign base_lanes[slice]  = base[slice][LANES-1:0];
    assign reach_lanes[slice] = reach[slice][LANES-1:0];

    for (genvar count = 1; count <= LANES; count++) begin : g_take
      assign take[count-1] = key_count[slice][count-1] && !base[slice][LANES-count];
    end

    assign take[THERMO_WIDTH-1] = 1'b0;

    // Removal and batch end
    // The end entry leaves once every key before it has a lane. A marker
    // needs no lane.
    assign end_taken[slice] = |end_here && (!key_count[slice][0] || !reach[slice][LANES]);
    assign finished[slice]  = done != '0 || end_taken[slice];
    assign removal[slice]   = !issue           ? '0
                            : end_taken[slice] ? thermo_count(key_count[slice]) + RELEASE_WIDTH'(end_is_marker)
                                               : thermo_count(take);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done                <= '0;
        queue_remove[slice] <= '0;
      end else begin
        if (issue) begin
          done <= (end_taken[slice] ? end_ends : done) - ENDS_WIDTH'(complete);
        end
        queue_remove[slice] <= removal[slice];
      end
    end
  end

  assign complete = &finished;
  assign total    = LANES'(thermo_sum(key_count));

  // The output buffer holds three beats. Two places, counting the one in
  // flight, are enough to issue, so a beat issued here always finds a place.
  assign issue = 3'(output_valid) + 3'(skid_count) + 3'(select_valid) <= 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin  <= '0;
      select_valid <= 1'b0;
    end else begin
      select_valid <= issue && (total[0] || complete);
      if (issue && total[0]) begin
        round_robin <= round_robin + SLICE_WIDTH'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    select_last  <= complete;
    select_keep  <= total;
    select_base  <= base_lanes;
    select_reach <= reach_lanes;
    select_bank  <= head_bank;
  end

  // ==========================================================================
  // Lane fetch
  // ==========================================================================

  // Lane l takes from a queue whose base is at most l and whose reach is
  // above l. Each lane names the window bank of the entry that it takes.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_fetch
    logic [LANES-1:0]            fetch_base;
    logic [LANES-1:0]            fetch_reach;
    logic [BANK_INDEX_WIDTH-1:0] first_bank;

    assign fetch_base  = select_base[slice];
    assign fetch_reach = select_reach[slice];
    assign first_bank  = select_bank[slice] - BANK_INDEX_WIDTH'($countones(fetch_base));

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign queue_lane_select[slice][lane] = select_valid && fetch_reach[lane] && !fetch_base[lane]
                                              ? WINDOW'(1) << (first_bank + BANK_INDEX_WIDTH'(lane))
                                              : '0;
    end
  end

  always_comb begin
    fetched.key  = '0;
    fetched.user = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      fetched.key  = fetched.key | queue_lane_key[slice];
      fetched.user = fetched.user | queue_lane_overflow[slice];
    end
    fetched.keep = select_keep;
    fetched.last = select_last;
  end

  // ==========================================================================
  // Output register and skid buffer
  // ==========================================================================

  assign output_free       = !output_valid || m_axis_tready;
  assign skid_empty        = skid_count == 2'd0;
  assign output_from_skid  = output_free && !skid_empty;
  assign output_from_fetch = output_free && skid_empty && select_valid;
  assign skid_push         = select_valid && !output_from_fetch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      skid_count   <= 2'd0;
      skid_read    <= 1'b0;
      skid_write   <= 1'b0;
    end else begin
      if (output_free) begin
        output_valid <= !skid_empty || select_valid;
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(output_from_skid);
      if (output_from_skid) begin
        skid_read <= !skid_read;
      end
      if (skid_push) begin
        skid_write <= !skid_write;
      end
    end
  end

  assign skid_head = skid_beat[skid_read];

  // Keep, user and last are reset so that no control output is unknown
  ddu_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_from_skid || output_from_fetch || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_beat.key <= output_from_skid ? skid_head.key : fetched.key;
    if (!rst_n) begin
      output_beat.keep <= '0;
      output_beat.user <= '0;
      output_beat.last <= 1'b0;
    end else if (output_from_skid) begin
      output_beat.keep <= skid_head.keep;
      output_beat.user <= skid_head.user;
      output_beat.last <= skid_head.last;
    end else begin
      output_beat.keep <= fetched.keep;
      output_beat.user <= fetched.user;
      output_beat.last <= fetched.last;
    end
  end

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    ddu_clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (skid_push && skid_write == 1'(entry)),
      .scan_en   (scan_en),
      .gated_clk (skid_clk[entry])
    );

    beat_t stored_beat;

    always_ff @(posedge skid_clk[entry]) begin
      stored_beat <= fetched;
    end

    assign skid_beat[entry] = stored_beat;
  end

  // ==========================================================================
  // Output stream
  // ==========================================================================

  assign m_axis_tvalid = output_valid;
  assign m_axis_tkeep  = output_beat.keep;
  assign m_axis_tuser  = output_beat.user;
  assign m_axis_tlast  = output_beat.last;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_output_lane
    assign m_axis_tdata[lane*LANE_WIDTH +: LANE_WIDTH] = {{(LANE_WIDTH-KEY_WIDTH){1'b0}}, output_beat.key[lane]};
  end

endmodule
