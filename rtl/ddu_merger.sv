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

  input  logic [SLICES-1:0][$clog2(OUT_DEPTH+1)-1:0]       queue_available,
  input  logic [SLICES-1:0][$clog2(OUT_DEPTH)-1:0]         queue_head_slot,
  input  logic [SLICES-1:0][WINDOW-1:0]                    queue_head_is_key,
  input  logic [SLICES-1:0][WINDOW-1:0][ENDS_WIDTH-1:0]    queue_head_ends,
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
  localparam int FILL_WIDTH       = $clog2(OUT_DEPTH + 1);

  typedef struct packed {
    logic [LANES-1:0][KEY_WIDTH-1:0] key;
    logic [LANES-1:0]                keep;
    logic [LANES-1:0]                user;
    logic                            last;
  } beat_t;

  // Select
  // Counts below are thermometer codes: bit k-1 is set when the count is at
  // least k. Saturating sums of these are two gate levels deep.
  logic [SLICES-1:0][WINDOW-1:0]            in_prefix;
  logic [SLICES-1:0][THERMO_WIDTH-1:0]      key_count;
  logic [SLICES-1:0]                        has_end;
  logic [SLICES-1:0]                        end_is_marker;
  logic [SLICES-1:0][ENDS_WIDTH-1:0]        end_ends;
  logic [SLICES-1:0][SLICES-1:0]            served_before;
  logic [SLICES-1:0][THERMO_WIDTH-1:0]      base;
  logic [SLICES-1:0][THERMO_WIDTH-1:0]      reach;
  logic [SLICES-1:0][THERMO_WIDTH-1:0]      take;
  logic [SLICES-1:0]                        end_taken;
  logic [SLICES-1:0][RELEASE_WIDTH-1:0]     removal;
  logic [SLICES-1:0][ENDS_WIDTH-1:0]        done_after;
  logic                                     complete;
  logic [LANES-1:0]                         total;
  logic                                     issue;

  // Batch state
  logic [SLICES-1:0][ENDS_WIDTH-1:0]        done;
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

  function automatic logic [RELEASE_WIDTH-1:0] thermo_count(input logic [THERMO_WIDTH-1:0] code);
    logic [RELEASE_WIDTH-1:0] count;
    count = '0;
    for (int bit_index = 0; bit_index < THERMO_WIDTH; bit_index++) begin
      count = count + RELEASE_WIDTH'(code[bit_index]);
    end
    return count;
  endfunction

  // ==========================================================================
  // Current batch in each queue
  // ==========================================================================

  // A queue that has passed the end of the current batch offers nothing. In
  // the others, the batch runs up to and including the first entry with
  // ends above zero. Markers always carry ends, so the keys come first and
  // the key count is read straight off the window.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      key_count[slice]     = '0;
      has_end[slice]       = 1'b0;
      end_is_marker[slice] = 1'b0;
      end_ends[slice]      = '0;
      for (int offset = 0; offset < WINDOW; offset++) begin
        in_prefix[slice][offset] = done[slice] == '0
                                   && queue_available[slice] > FILL_WIDTH'(offset);
        if (offset > 0) begin
          in_prefix[slice][offset] = in_prefix[slice][offset] && in_prefix[slice][offset-1]
                                     && queue_head_ends[slice][offset-1] == '0;
        end
        key_count[slice][offset] = in_prefix[slice][offset] && queue_head_is_key[slice][offset];
        if (in_prefix[slice][offset] && queue_head_ends[slice][offset] != '0) begin
          has_end[slice]       = 1'b1;
          end_is_marker[slice] = !queue_head_is_key[slice][offset];
          end_ends[slice]      = queue_head_ends[slice][offset];
        end
      end
    end
  end

  // ==========================================================================
  // Lane allocation
  // ==========================================================================

  // Queues are served in round-robin order from round_robin. Each takes as
  // many lanes as it has keys, up to the lanes left. base is the sum of the
  // keys offered by the queues served before, reach adds the queue's own.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int other = 0; other < SLICES; other++) begin
        served_before[slice][other] = SLICE_WIDTH'(other - int'(round_robin))
                                      < SLICE_WIDTH'(slice - int'(round_robin));
      end
    end
  end

  always_comb begin
    logic [SLICES-1:0][THERMO_WIDTH-1:0] masked;
    logic [3:0][THERMO_WIDTH-1:0]        pairs;
    logic [1:0][THERMO_WIDTH-1:0]        quads;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int other = 0; other < SLICES; other++) begin
        masked[other] = served_before[slice][other] ? key_count[other] : '0;
      end
      for (int pair = 0; pair < 4; pair++) begin
        pairs[pair] = thermo_add(masked[2*pair], masked[2*pair+1]);
      end
      for (int quad = 0; quad < 2; quad++) begin
        quads[quad] = thermo_add(pairs[2*quad], pairs[2*quad+1]);
      end
      base[slice]  = thermo_add(quads[0], quads[1]);
      reach[slice] = thermo_add(base[slice], key_count[slice]);
      for (int count = 1; count <= LANES; count++) begin
        take[slice][count-1] = key_count[slice][count-1] && !base[slice][LANES-count];
      end
      take[slice][THERMO_WIDTH-1] = 1'b0;
    end
  end

  // ==========================================================================
  // Removal and batch end
  // ==========================================================================

  // The end entry leaves once every key before it has a lane. A marker
  // needs no lane.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      end_taken[slice]  = has_end[slice] && (!key_count[slice][0] || !reach[slice][LANES]);
      removal[slice]    = end_taken[slice] ? thermo_count(key_count[slice]) + RELEASE_WIDTH'(end_is_marker[slice])
                                           : thermo_count(take[slice]);
      done_after[slice] = end_taken[slice] ? end_ends[slice] : done[slice];
    end
  end

  always_comb begin
    logic [3:0][THERMO_WIDTH-1:0] pairs;
    logic [1:0][THERMO_WIDTH-1:0] quads;
    complete = 1'b1;
    for (int slice = 0; slice < SLICES; slice++) begin
      complete = complete && (done[slice] != '0 || end_taken[slice]);
    end
    for (int pair = 0; pair < 4; pair++) begin
      pairs[pair] = thermo_add(key_count[2*pair], key_count[2*pair+1]);
    end
    for (int quad = 0; quad < 2; quad++) begin
      quads[quad] = thermo_add(pairs[2*quad], pairs[2*quad+1]);
    end
    total = LANES'(thermo_add(quads[0], quads[1]));
  end

  // The output buffer holds three beats. Two places, counting the one in
  // flight, are enough to issue, so a beat issued here always finds a place.
  assign issue = 3'(output_valid) + 3'(skid_count) + 3'(select_valid) <= 3'd2;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_remove
    assign queue_remove[slice] = issue ? removal[slice] : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done         <= '0;
      round_robin  <= '0;
      select_valid <= 1'b0;
    end else begin
      select_valid <= issue && (total[0] || complete);
      if (issue) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          done[slice] <= done_after[slice] - ENDS_WIDTH'(complete);
        end
        if (total[0]) begin
          round_robin <= round_robin + SLICE_WIDTH'(1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    select_last <= complete;
    select_keep <= total;
    for (int slice = 0; slice < SLICES; slice++) begin
      select_base[slice]  <= base[slice][LANES-1:0];
      select_reach[slice] <= reach[slice][LANES-1:0];
      select_bank[slice]  <= BANK_INDEX_WIDTH'(queue_head_slot[slice]);
    end
  end

  // ==========================================================================
  // Lane fetch
  // ==========================================================================

  // Lane l takes from a queue whose base is at most l and whose reach is
  // above l. Each lane names the window bank of the entry that it takes.
  always_comb begin
    logic [BANK_INDEX_WIDTH-1:0] bank;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        bank = select_bank[slice] + BANK_INDEX_WIDTH'(lane)
               - BANK_INDEX_WIDTH'(thermo_count(THERMO_WIDTH'(select_base[slice])));
        queue_lane_select[slice][lane] = '0;
        if (select_valid && select_reach[slice][lane] && !select_base[slice][lane]) begin
          queue_lane_select[slice][lane][bank] = 1'b1;
        end
      end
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

  // Keep, user and last are reset so that no control output is unknown
  ddu_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_from_skid || output_from_fetch || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_beat.key <= output_from_skid ? skid_beat[skid_read].key : fetched.key;
    if (!rst_n) begin
      output_beat.keep <= '0;
      output_beat.user <= '0;
      output_beat.last <= 1'b0;
    end else if (output_from_skid) begin
      output_beat.keep <= skid_beat[skid_read].keep;
      output_beat.user <= skid_beat[skid_read].user;
      output_beat.last <= skid_beat[skid_read].last;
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

  always_comb begin
    m_axis_tdata = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      m_axis_tdata[lane*LANE_WIDTH +: KEY_WIDTH] = output_beat.key[lane];
    end
  end

endmodule
