// ============================================================================
// ddu_tb.sv : self-checking top-level testbench for ddu_top
// ============================================================================

`timescale 1ns/1ps

module ddu_tb;

  // ==========================================================================
  // Figures from the specification
  // ==========================================================================

  localparam int  CORE_RESET_MIN_CYCLES = 7;
  localparam int  CFG_RESET_MIN_CYCLES  = 6;
  localparam int  RESET_ASSERT_EDGES    = 5;
  localparam int  CFG_IGNORED_EDGES     = 5;
  localparam int  SWEEP_CYCLES          = 256;
  localparam int  BIST_CYCLES           = 2560;
  localparam int  LATENCY_LIMIT         = 14;
  localparam real UNIFORM_MIN_RATE      = 4.0;
  localparam real HOT_MIN_RATE          = 3.0;
  localparam real INSERT_MIN_RATE       = 0.95;

  localparam int  RING_BITS   = 136;
  localparam int  SLICES      = 8;
  localparam int  SCAN_CHAINS = 27;

  localparam int  DEFAULT_THRESHOLD = 8;
  localparam int  DEFAULT_AGING     = 10;
  localparam bit [135:0] RESET_RING_IMAGE = {8'h01, {8{16'h0A11}}};

  localparam int  BIST_HOLD_CYCLES  = BIST_CYCLES + SWEEP_CYCLES;
  localparam int  BIST_BUSY_CYCLES  = 2563;
  localparam int  BIST_UP_R0_CYCLES = 256;
  localparam int  BUCKETS           = 8192;
  localparam int  HOT_WINDOW_CYCLES = 400;
  localparam int  FILL_KEYS         = 28;

  localparam int  READY_AFTER_RESET_LIMIT = 300;
  localparam int  WINDOW_CYCLES           = 1000;
  localparam int  SUSTAINED_CYCLES        = 100000;
  localparam int  HOT_OVERFLOW_CYCLES     = 3000;
  localparam int  HOT_INFO_CYCLES         = 1000;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real    period_ns     = 1.111;
  real    cfg_period_ns = 10.0;
  int     core_high_ps  = 556;
  int     core_low_ps   = 555;
  int     cfg_high_ps   = 5000;
  int     cfg_low_ps    = 5000;

  logic core_clk   = 1'b0;
  logic cfg_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n  = 1'b0;

  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata  = '0;
  logic [3:0]   s_axis_tkeep  = '0;
  logic         s_axis_tlast  = 1'b0;

  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [255:0] m_axis_tdata;
  logic [3:0]   m_axis_tkeep;
  logic [3:0]   m_axis_tuser;
  logic         m_axis_tlast;

  logic cfg_si      = 1'b0;
  logic cfg_so;
  logic cfg_shift   = 1'b0;
  logic cfg_capture = 1'b0;
  logic cfg_update  = 1'b0;

  logic                   scan_en   = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in   = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  initial begin
    forever begin
      #(core_low_ps * 1ps);
      core_clk = 1'b1;
      #(core_high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(2345ps);
    forever begin
      cfg_clk = 1'b1;
      #(cfg_high_ps * 1ps);
      cfg_clk = 1'b0;
      #(cfg_low_ps * 1ps);
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  ddu_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_si        (cfg_si),
    .cfg_so        (cfg_so),
    .cfg_shift     (cfg_shift),
    .cfg_capture   (cfg_capture),
    .cfg_update    (cfg_update),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  ddu_tb_scoreboard #(
    .RESET_ASSERT_EDGES (RESET_ASSERT_EDGES),
    .SWEEP_CYCLES       (SWEEP_CYCLES)
  ) u_scoreboard (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string  test_name        = "";
  int     seed             = 1;
  int     errors           = 0;
  longint cycle            = 0;
  longint watchdog_ns      = 0;
  bit     finishing        = 1'b0;

  // Thresholds of the throughput runs, both set by +threshold=N
  int     run_threshold    = DEFAULT_THRESHOLD;
  int     window_threshold = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t ns cycle %0d [%s]: %s", $realtime, cycle, test_name, message);
  endfunction

  function automatic int total_errors();
    return errors + u_scoreboard.errors;
  endfunction

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    $display("summary: test %s, %0d core cycles, %0d keys in, %0d results (%0d new, %0d overflow), %0d batches closed",
             test_name, cycle, u_scoreboard.keys_in, u_scoreboard.keys_out, u_scoreboard.results_new,
             u_scoreboard.results_overflow, u_scoreboard.batches_closed);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: %0d from the bench, %0d from the scoreboard", errors, u_scoreboard.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Input driver and output ready
  // ==========================================================================

  typedef struct packed {
    logic [255:0] data;
    logic [3:0]   keep;
    logic         last;
  } beat_t;

  beat_t  beats[$];
  int     valid_percent  = 100;
  int     ready_percent  = 100;
  bit     ready_hold_low = 1'b0;
  bit     in_taken       = 1'b0;

  // Throughput window
  bit     window_arm     = 1'b0;
  int     window_length  = WINDOW_CYCLES;
  longint window_start   = 0;
  longint window_end     = 0;
  longint window_keys    = 0;
  longint window_stalls  = 0;
  longint window_first_stall = 0;
  longint window_last_stall  = 0;
  longint window_beats [5] = '{0, 0, 0, 0, 0};
  real    window_from_ns = 0.0;
  real    window_to_ns   = 0.0;

  always @(posedge core_clk) begin
    cycle++;
    in_taken = s_axis_tvalid && s_axis_tready;
    if (in_taken) begin
      if (window_arm) begin
        window_arm     = 1'b0;
        window_start   = cycle;
        window_end     = cycle + window_length;
        window_keys    = 0;
        window_stalls  = 0;
        window_beats   = '{0, 0, 0, 0, 0};
        window_from_ns = $realtime;
        window_to_ns   = $realtime + window_length * period_ns;
      end
      if (cycle >= window_start && cycle < window_end)
        window_keys += $countones(s_axis_tkeep);
    end
    if (!window_arm && cycle >= window_start && cycle < window_end) begin
      if (!s_axis_tready) begin
        if (window_stalls == 0)
          window_first_stall = cycle - window_start;
        window_last_stall = cycle - window_start;
        window_stalls++;
      end
      if (m_axis_tvalid && m_axis_tready)
        window_beats[$countones(m_axis_tkeep)]++;
    end
  end

  always @(negedge core_clk) begin
    beat_t beat;
    if (!s_axis_tvalid || in_taken) begin
      in_taken = 1'b0;
      if (beats.size() > 0 && $urandom_range(99) < valid_percent) begin
        beat          = beats.pop_front();
        s_axis_tdata  = beat.data;
        s_axis_tkeep  = beat.keep;
        s_axis_tlast  = beat.last;
        s_axis_tvalid = 1'b1;
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata  = {8{$urandom}};
        s_axis_tkeep  = 4'($urandom);
        s_axis_tlast  = 1'($urandom);
      end
    end
    m_axis_tready = !ready_hold_low && ($urandom_range(99) < ready_percent);
  end

  // ==========================================================================
  // Keys and beats
  // ==========================================================================

  bit bucket_taken [8192];

  // Hash bit j folds key bits j, j + 13, j + 26, j + 39 and j + 52. Written
  // as one expression because Verilator unrolls a bit loop at every call
  // that it inlines, which tripled the C++ of the testbench's main process.
  function automatic bit [12:0] hash13(bit [55:0] key);
    return key[12:0] ^ key[25:13] ^ key[38:26] ^ key[51:39] ^ {9'b0, key[55:52]};
  endfunction

  function automatic bit [12:0] bucket_hash(int slice_index, int bank, int row);
    return {8'(row), 2'(bank), 3'(slice_index)};
  endfunction

  function automatic bit [55:0] random_key();
    return {24'($urandom), $urandom};
  endfunction

  // Bits 55:13 are random, bits 12:0 then set the hash
  function automatic bit [55:0] key_in(bit [12:0] target);
    bit [55:0] key = random_key();
    key[12:0] = '0;
    key[12:0] = hash13(key) ^ target;
    return key;
  endfunction

  function automatic bit [55:0] key_for(int slice_index, int bank, int row);
    return key_in(bucket_hash(slice_index, bank, row));
  endfunction

  // A key in a bucket that no other key of this run uses
  function automatic bit [55:0] lone_key();
    bit [12:0] target;
    do target = 13'($urandom); while (bucket_taken[target]);
    bucket_taken[target] = 1'b1;
    return key_in(target);
  endfunction

  function automatic bit [55:0] lone_key_of_slice(int slice_index);
    bit [12:0] target;
    do target = bucket_hash(slice_index, $urandom_range(3), $urandom_range(255)); while (bucket_taken[target]);
    bucket_taken[target] = 1'b1;
    return key_in(target);
  endfunction

  function automatic bit [55:0] key_of_slice(int slice_index);
    return key_for(slice_index, $urandom_range(3), $urandom_range(255));
  endfunction

  // Unkept lanes and bits 63:56 carry noise that the unit must ignore
  function automatic void push_beat(bit [55:0] key0, bit [55:0] key1, bit [55:0] key2, bit [55:0] key3,
                                    bit [3:0] keep, bit last);
    beat_t beat;
    bit [55:0] keys [4];
    keys = '{key0, key1, key2, key3};
    for (int lane = 0; lane < 4; lane++)
      beat.data[64*lane +: 64] = keep[lane] ? {8'($urandom), keys[lane]} : {$urandom, $urandom};
    beat.keep = keep;
    beat.last = last;
    beats.push_back(beat);
  endfunction

  function automatic void push_keys(bit [55:0] keys [$], bit last);
    bit [55:0] lanes [4];
    int        count;
    for (int start = 0; start < keys.size(); start += 4) begin
      count = 0;
      for (int lane = 0; lane < 4; lane++) begin
        lanes[lane] = (start + lane < keys.size()) ? keys[start + lane] : 56'h0;
        if (start + lane < keys.size())
          count++;
      end
      push_beat(lanes[0], lanes[1], lanes[2], lanes[3], 4'((1 << count) - 1),
                last && (start + 4 >= keys.size()));
    end
  endfunction

  function automatic void push_one(bit [55:0] key, bit last);
    push_beat(key, 56'h0, 56'h0, 56'h0, 4'b0001, last);
  endfunction

  function automatic void push_end();
    push_beat(56'h0, 56'h0, 56'h0, 56'h0, 4'b0000, 1'b1);
  endfunction

  function automatic void push_uniform(int count, int batch_beats);
    for (int beat = 0; beat < count; beat++)
      push_beat(random_key(), random_key(), random_key(), random_key(), 4'b1111,
                ((beat + 1) % batch_beats == 0) || (beat == count - 1));
  endfunction

  // Random beats over a pool of keys, so keys repeat within and across batches
  function automatic void push_mixed(ref bit [55:0] pool [$], input int count, input int last_percent,
                                     input int fresh_percent);
    bit [55:0] lanes [4];
    bit [3:0]  keep;
    for (int beat = 0; beat < count; beat++) begin
      keep = 4'($urandom);
      for (int lane = 0; lane < 4; lane++) begin
        if (pool.size() == 0 || $urandom_range(99) < fresh_percent) begin
          lanes[lane] = random_key();
          pool.push_back(lanes[lane]);
        end else begin
          lanes[lane] = pool[$urandom_range(pool.size() - 1)];
        end
      end
      push_beat(lanes[0], lanes[1], lanes[2], lanes[3], keep,
                ($urandom_range(99) < last_percent) || (beat == count - 1));
    end
  endfunction

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic timed_out(string what);
    fail($sformatf("timeout: %s (queue %0d beats, batches in %0d out %0d, tready %b, tvalid %b)", what,
                   beats.size(), u_scoreboard.in_batch, u_scoreboard.out_batch, s_axis_tready, m_axis_tvalid));
    finish_run();
  endtask

  task automatic wait_ready(int limit, string what);
    int waited = 0;
    while (!(core_rst_n && s_axis_tready)) begin
      @(posedge core_clk);
      if (++waited > limit)
        timed_out(what);
    end
  endtask

  task automatic wait_sent(int limit);
    int waited = 0;
    do begin
      @(posedge core_clk);
      if (++waited > limit)
        timed_out("input beats not taken");
    end while (beats.size() != 0 || s_axis_tvalid);
  endtask

  // Every ended batch has its TLAST and the output has been quiet for a while
  task automatic wait_drain(int limit);
    int waited = 0;
    int quiet  = 0;
    wait_sent(limit);
    while (quiet < 24) begin
      @(posedge core_clk);
      if (u_scoreboard.out_batch == u_scoreboard.in_batch && !m_axis_tvalid)
        quiet++;
      else
        quiet = 0;
      if (++waited > limit)
        timed_out("output batches not closed");
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Assert at a fraction of the period after an edge, hold for whole periods
  longint core_release_cycle = 0;

  task automatic core_reset(int length, real phase);
    @(posedge core_clk);
    #(phase * period_ns);
    core_rst_n = 1'b0;
    #(length * period_ns);
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
  endtask

  task automatic cfg_reset(int length, real phase);
    @(posedge cfg_clk);
    #(phase * cfg_period_ns);
    cfg_rst_n = 1'b0;
    #(length * cfg_period_ns);
    cfg_rst_n = 1'b1;
    repeat (CFG_IGNORED_EDGES) @(posedge cfg_clk);
  endtask

  // A capture on the first edge after the release must be ignored, so the
  // ring then still holds its reset image
  task automatic cfg_reset_first_access(int length, real phase);
    bit [RING_BITS-1:0] seen;
    @(posedge cfg_clk);
    #(phase * cfg_period_ns);
    cfg_rst_n = 1'b0;
    #(length * cfg_period_ns);
    cfg_rst_n   = 1'b1;
    cfg_capture = 1'b1;
    @(posedge cfg_clk);
    #(1ns);
    cfg_capture = 1'b0;
    repeat (CFG_IGNORED_EDGES - 1) @(posedge cfg_clk);
    if (cfg_so !== 1'b1)
      fail("cfg_so is not 1 after a ring reset");
    ring_shift('0, seen);
    if (seen != RESET_RING_IMAGE)
      fail($sformatf("ring after reset and a first-cycle capture reads %h, expected %h", seen, RESET_RING_IMAGE));
  endtask

  // ==========================================================================
  // Configuration ring
  // ==========================================================================

  // Image order: top segment in bits 135:128, slice s in bits 16*(7-s) +: 16
  int        slice_threshold = DEFAULT_THRESHOLD;
  int        slice_aging     = DEFAULT_AGING;
  bit [7:0]  slice_enable    = 8'hFF;
  bit        top_enable      = 1'b1;

  bit [RING_BITS-1:0] status_image = '0;

  function automatic bit [RING_BITS-1:0] ring_image(bit clear, bit bist);
    bit [RING_BITS-1:0] image;
    image[135:128] = {7'b0, top_enable};
    for (int s = 0; s < SLICES; s++)
      image[16*(7-s) +: 16] = {2'b00, bist, clear, 4'(slice_aging), 7'(slice_threshold), slice_enable[s]};
    return image;
  endfunction

  task automatic ring_shift(input bit [RING_BITS-1:0] value, output bit [RING_BITS-1:0] seen);
    seen = '0;
    @(negedge cfg_clk);
    for (int i = 0; i < RING_BITS; i++) begin
      seen[i]   = cfg_so;
      cfg_si    = value[i];
      cfg_shift = 1'b1;
      @(negedge cfg_clk);
    end
    cfg_shift = 1'b0;
    cfg_si    = 1'b0;
  endtask

  // Core cycle of the last cfg_clk edge with cfg_update, and with cfg_capture, high
  longint update_cycle  = 0;
  longint capture_cycle = 0;

  always @(posedge cfg_clk) begin
    if (cfg_update)
      update_cycle = cycle;
    if (cfg_capture)
      capture_cycle = cycle;
  end

  task automatic ring_pulse_update();
    @(negedge cfg_clk);
    cfg_update = 1'b1;
    @(negedge cfg_clk);
    cfg_update = 1'b0;
  endtask

  task automatic ring_pulse_capture();
    @(negedge cfg_clk);
    cfg_capture = 1'b1;
    @(negedge cfg_clk);
    cfg_capture = 1'b0;
  endtask

  task automatic ring_write(bit clear, bit bist);
    bit [RING_BITS-1:0] seen;
    ring_shift(ring_image(clear, bist), seen);
    ring_pulse_update();
  endtask

  task automatic ring_read_status();
    bit [RING_BITS-1:0] seen;
    ring_pulse_capture();
    ring_shift('0, seen);
    status_image = seen;
    if (status_image[135:129] != 7'b0)
      fail($sformatf("top status reserved bits are %b", status_image[135:129]));
    for (int s = 0; s < SLICES; s++)
      if (status_image[16*(7-s) + 6 +: 10] != 10'b0)
        fail($sformatf("slice %0d status reserved bits are %b", s, status_image[16*(7-s) + 6 +: 10]));
  endtask

  function automatic bit status_busy_any();
    bit busy = status_image[128];
    for (int s = 0; s < SLICES; s++)
      busy |= status_image[16*(7-s)];
    return busy;
  endfunction

  function automatic bit status_busy_all();
    bit busy = status_image[128];
    for (int s = 0; s < SLICES; s++)
      busy &= status_image[16*(7-s)];
    return busy;
  endfunction

  function automatic bit slice_done(int s);
    return status_image[16*(7-s) + 1];
  endfunction

  function automatic bit [3:0] slice_fail(int s);
    return status_image[16*(7-s) + 2 +: 4];
  endfunction

  task automatic ring_wait_idle(int reads, string what);
    for (int attempt = 0; attempt < reads; attempt++) begin
      ring_read_status();
      if (!status_busy_any())
        return;
    end
    fail($sformatf("ring status still busy after %0d reads: %s (image %h)", reads, what, status_image));
    finish_run();
  endtask

  // A cfg reset alone leaves the core as it was and the segments at their defaults
  function automatic void ring_after_cfg_reset();
    slice_threshold = DEFAULT_THRESHOLD;
    slice_aging     = DEFAULT_AGING;
    slice_enable    = 8'hFF;
    top_enable      = 1'b1;
  endfunction

  // Shift a configuration in, apply it and wait for every segment to finish
  task automatic configure(int threshold, int aging, bit clear);
    slice_threshold = threshold;
    slice_aging     = aging;
    ring_write(clear, 1'b0);
    ring_wait_idle(8, "configuration update");
  endtask

  // Clear with the unit drained, so every key before it is judged before it
  task automatic clear_tables(int threshold);
    wait_drain(20000);
    u_scoreboard.clear_state();
    configure(threshold, slice_aging, 1'b1);
  endtask

  // ==========================================================================
  // Start-up
  // ==========================================================================

  // Both resets from time 0, each at least its minimum length
  task automatic start_unit();
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    repeat (CFG_RESET_MIN_CYCLES + 2) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    cycles(3);
    core_rst_n = 1'b1;
    repeat (CFG_IGNORED_EDGES) @(posedge cfg_clk);
    wait_ready(SWEEP_CYCLES + 2000, "s_axis_tready after the first reset");
  endtask

  task automatic start_exact();
    start_unit();
    configure(0, DEFAULT_AGING, 1'b0);
  endtask

  // ==========================================================================
  // workload: uniform new keys at full rate after each clear
  // ==========================================================================

  task automatic test_workload();
    int  batch_lengths [3] = '{16, 64, 1};
    real rate;
    real insert_rate;
    real lowest = 1.0e9;
    longint new_before;
    longint judged_before;
    longint judged;
    real first_from_ns = 0.0;
    real first_to_ns   = 0.0;

    start_exact();
    valid_percent = 100;
    ready_percent = 100;

    for (int window = 0; window < 3; window++) begin
      clear_tables(window_threshold);
      wait_ready(4000, "s_axis_tready after the clear");

      new_before    = u_scoreboard.model_new;
      judged_before = u_scoreboard.model_new + u_scoreboard.model_overflow + u_scoreboard.model_drop;
      window_arm    = 1'b1;
      push_uniform(WINDOW_CYCLES + 2 * batch_lengths[window] + 64, batch_lengths[window]);
      while (window_arm || cycle < window_end)
        @(posedge core_clk);

      rate        = real'(window_keys) / WINDOW_CYCLES;
      judged      = u_scoreboard.model_new + u_scoreboard.model_overflow + u_scoreboard.model_drop - judged_before;
      insert_rate = real'(u_scoreboard.model_new - new_before) / real'(judged);
      $display("window %0d: batches of %0d beats, cycles %0d to %0d (%0.1f to %0.1f ns), %0d keys",
               window, batch_lengths[window], window_start, window_end, window_from_ns, window_to_ns, window_keys);
      $display("window %0d: %0.3f keys per cycle, insert rate %0.3f, %0d cycles with s_axis_tready low",
               window, rate, insert_rate, window_stalls);
      $display("window %0d: output beats with 4, 3, 2, 1, 0 keys: %0d %0d %0d %0d %0d", window,
               window_beats[4], window_beats[3], window_beats[2], window_beats[1], window_beats[0]);
      if (window == 0) begin
        first_from_ns = window_from_ns;
        first_to_ns   = window_to_ns;
      end
      if (rate < lowest)
        lowest = rate;
      if (rate < UNIFORM_MIN_RATE)
        fail($sformatf("window %0d: %0.3f keys per cycle, below %0.1f", window, rate, UNIFORM_MIN_RATE));
      if (insert_rate < INSERT_MIN_RATE)
        fail($sformatf("window %0d: insert rate %0.3f, below %0.2f", window, insert_rate, INSERT_MIN_RATE));
      wait_drain(20000);
    end

    $display("FIGURE uniform_window_keys_per_cycle %0.3f", lowest);
    $display("FIGURE power_from_ns %0.1f", first_from_ns);
    $display("FIGURE power_to_ns %0.1f", first_to_ns);
  endtask

  // ==========================================================================
  // sustained: uniform new keys at full rate in long runs
  // ==========================================================================

  // The windows of the workload run start with every queue empty. These runs
  // last long enough for the output queues and the merger to fill and settle.
  // Each window is 100,000 cycles long (specification 3.9).
  task automatic test_sustained();
    int  batch_lengths [5] = '{1, 16, 32, 64, 128};
    real rate;
    real lowest = 1.0e9;

    watchdog_ns = 400000 + longint'($size(batch_lengths) * SUSTAINED_CYCLES * period_ns);
    start_unit();
    valid_percent = 100;
    ready_percent = 100;

    foreach (batch_lengths[i]) begin
      clear_tables(run_threshold);
      wait_ready(4000, "s_axis_tready after the clear");

      // One beat for every window cycle, so any stall leaves beats waiting
      window_length = SUSTAINED_CYCLES;
      window_arm    = 1'b1;
      push_uniform(SUSTAINED_CYCLES, batch_lengths[i]);
      while (window_arm || cycle < window_end)
        @(posedge core_clk);
      window_length = WINDOW_CYCLES;

      rate = real'(window_keys) / SUSTAINED_CYCLES;
      $display("seed %0d, batches of %0d beats: %0.4f keys per cycle over %0d cycles, %0d cycles with s_axis_tready low",
               seed, batch_lengths[i], rate, SUSTAINED_CYCLES, window_stalls);
      if (window_stalls > 0)
        $display("seed %0d, batches of %0d beats: s_axis_tready low from cycle %0d to cycle %0d of the run", seed,
                 batch_lengths[i], window_first_stall, window_last_stall);
      $display("seed %0d, batches of %0d beats: output beats with 4, 3, 2, 1, 0 keys: %0d %0d %0d %0d %0d", seed,
               batch_lengths[i], window_beats[4], window_beats[3], window_beats[2], window_beats[1], window_beats[0]);
      if (rate < lowest)
        lowest = rate;
      if (window_stalls > 0)
        fail($sformatf("batches of %0d beats: s_axis_tready low in %0d cycles, the first at cycle %0d of the run",
                       batch_lengths[i], window_stalls, window_first_stall));
      if (rate < UNIFORM_MIN_RATE)
        fail($sformatf("batches of %0d beats: %0.4f keys per cycle, below %0.1f", batch_lengths[i], rate,
                       UNIFORM_MIN_RATE));
      wait_drain(40000);
    end

    $display("FIGURE uniform_keys_per_cycle %0.4f", lowest);
  endtask

  // ==========================================================================
  // hot: one key carries half the traffic
  // ==========================================================================

  real hot_lowest = 1.0e9;

  function automatic void hot_rate(real rate);
    if (rate < hot_lowest)
      hot_lowest = rate;
  endfunction

  task automatic test_hot();
    bit [55:0] hot_key;
    bit [55:0] lanes [4];
    real rate;

    start_unit();
    configure(run_threshold, DEFAULT_AGING, 1'b0);
    valid_percent = 100;
    ready_percent = 100;

    hot_key    = random_key();
    window_arm = 1'b1;
    for (int beat = 0; beat < WINDOW_CYCLES + 64; beat++) begin
      for (int lane = 0; lane < 4; lane++)
        lanes[lane] = $urandom_range(1) ? hot_key : random_key();
      push_beat(lanes[0], lanes[1], lanes[2], lanes[3], 4'b1111, (beat % 16 == 15) || (beat == WINDOW_CYCLES + 63));
    end
    while (window_arm || cycle < window_end)
      @(posedge core_clk);
    rate = real'(window_keys) / WINDOW_CYCLES;
    $display("hot key %014h: cycles %0d to %0d, %0d keys, %0.3f keys per cycle", hot_key, window_start, window_end,
             window_keys, rate);
    if (rate < HOT_MIN_RATE)
      fail($sformatf("%0.3f keys per cycle with one key at half the traffic, below %0.1f", rate, HOT_MIN_RATE));
    wait_drain(20000);
    if (u_scoreboard.held_state(hot_key) != 2'd1)
      fail("the hot key did not leave as new");
    hot_rate(rate);

    hot_overflow_key();
    hot_without_promotion();
    hot_after_promotion();
    $display("FIGURE hot_keys_per_cycle %0.3f", hot_lowest);
  endtask

  // Hot workload at full rate, TLAST every batch_beats beats, measured from
  // the first beat over the given number of cycles
  task automatic hot_batches(bit [55:0] hot_key, int batch_beats, int length, output real rate);
    bit [55:0] lanes [4];
    int        count = length + 2 * batch_beats + 64;
    for (int beat = 0; beat < count; beat++) begin
      for (int lane = 0; lane < 4; lane++)
        lanes[lane] = $urandom_range(1) ? hot_key : random_key();
      push_beat(lanes[0], lanes[1], lanes[2], lanes[3], 4'b1111, (beat + 1) % batch_beats == 0 || beat == count - 1);
    end
    window_length = length;
    window_arm    = 1'b1;
    while (window_arm || cycle < window_end)
      @(posedge core_clk);
    window_length = WINDOW_CYCLES;
    rate = real'(window_keys) / length;
    wait_drain(20000);
  endtask

  // The hot key's bucket is filled by two other keys first, so the hot key
  // overflows from its first copy on. It never gets a slot, so it is never
  // promoted, and every batch needs a bank read of its own for it.
  task automatic hot_overflow_key();
    bit [55:0] hot_key;
    bit [55:0] mate_one;
    bit [55:0] mate_two;
    int        batch_lengths [4] = '{1, 2, 4, 16};
    real       rate;

    clear_tables(run_threshold);
    hot_key  = random_key();
    mate_one = hot_key ^ (56'h1 << 14) ^ (56'h1 << 27);
    mate_two = hot_key ^ (56'h1 << 15) ^ (56'h1 << 28);
    push_beat(mate_one, mate_two, 56'h0, 56'h0, 4'b0011, 1'b1);
    wait_drain(4000);

    foreach (batch_lengths[i]) begin
      hot_batches(hot_key, batch_lengths[i], HOT_OVERFLOW_CYCLES, rate);
      $display("overflow hot key %014h, batches of %0d beats: %0d keys in %0d cycles, %0.3f keys per cycle, %0d cycles with s_axis_tready low",
               hot_key, batch_lengths[i], window_keys, HOT_OVERFLOW_CYCLES, rate, window_stalls);
      if (rate < HOT_MIN_RATE)
        fail($sformatf("overflow hot key, batches of %0d beats: %0.3f keys per cycle, below %0.1f", batch_lengths[i],
                       rate, HOT_MIN_RATE));
      hot_rate(rate);
    end
    expect_held(hot_key, 2'd2, "overflow hot key");
  endtask

  // With promotion off every copy of a held hot key reads and writes its
  // bank. The rate is printed for the record and is not judged.
  task automatic hot_without_promotion();
    bit [55:0] hot_key;
    int        batch_lengths [2] = '{1, 2};
    real       rate;

    clear_tables(0);
    hot_key = random_key();
    foreach (batch_lengths[i]) begin
      hot_batches(hot_key, batch_lengths[i], HOT_INFO_CYCLES, rate);
      $display("hot key at threshold 0, batches of %0d beats: %0.3f keys per cycle (not judged)", batch_lengths[i],
               rate);
    end
  endtask

  // One hot key in one-beat batches, measured once the unit has settled
  task automatic hot_window(bit [55:0] hot_key, string what);
    bit [55:0] lanes [4];
    real       rate;
    int        settle_beats = 96;
    int        window_beats = HOT_WINDOW_CYCLES + 64;
    for (int beat = 0; beat < settle_beats + window_beats; beat++) begin
      for (int lane = 0; lane < 4; lane++)
        lanes[lane] = $urandom_range(1) ? hot_key : random_key();
      push_beat(lanes[0], lanes[1], lanes[2], lanes[3], 4'b1111, 1'b1);
    end
    while (beats.size() > window_beats)
      @(posedge core_clk);
    window_length = HOT_WINDOW_CYCLES;
    window_arm    = 1'b1;
    while (window_arm || cycle < window_end)
      @(posedge core_clk);
    window_length = WINDOW_CYCLES;
    rate = real'(window_keys) / HOT_WINDOW_CYCLES;
    $display("hot key %014h %s: %0d keys in %0d cycles, %0.3f keys per cycle", hot_key, what, window_keys,
             HOT_WINDOW_CYCLES, rate);
    if (rate < HOT_MIN_RATE)
      fail($sformatf("%s: %0.3f keys per cycle with one key at half the traffic, below %0.1f", what, rate,
                     HOT_MIN_RATE));
    hot_rate(rate);
    wait_drain(20000);
  endtask

  // The hot-key rate holds for a key that was promoted in a pair, demoted
  // and promoted again, for a key in a bucket's second slot and for a key
  // first seen alone in lane 2 or lane 3. Each is found again by the
  // promotion policy, so the rate must not depend on its history.
  task automatic hot_after_promotion();
    bit [55:0] first [SLICES][4];
    bit [55:0] second_slot [SLICES];
    bit [55:0] lane_two [SLICES];
    bit [55:0] lane_three;
    bit [55:0] fill [SLICES][$];
    bit [55:0] mate;

    clear_tables(run_threshold);

    // Two pairs per slice, each pair taken from T - 1 to T by one beat
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 4; i++)
        first[s][i] = lone_key_of_slice(s);
    for (int pair = 0; pair < 2; pair++) begin
      for (int s = 0; s < SLICES; s++) begin
        push_beat(first[s][2*pair], first[s][2*pair], first[s][2*pair], first[s][2*pair], 4'b1111, 1'b1);
        push_beat(first[s][2*pair], first[s][2*pair], first[s][2*pair], 56'h0, 4'b0111, 1'b1);
        push_beat(first[s][2*pair + 1], first[s][2*pair + 1], first[s][2*pair + 1], first[s][2*pair + 1], 4'b1111, 1'b1);
        push_beat(first[s][2*pair + 1], first[s][2*pair + 1], first[s][2*pair + 1], 56'h0, 4'b0111, 1'b1);
      end
      wait_drain(4000);
      for (int s = 0; s < SLICES; s++)
        push_beat(first[s][2*pair], first[s][2*pair + 1], 56'h0, 56'h0, 4'b0011, 1'b1);
      wait_drain(4000);
    end

    // A key in slot 1 behind a bucket mate, and keys first seen in lanes 2 and 3
    for (int s = 0; s < SLICES; s++) begin
      second_slot[s] = lone_key_of_slice(s);
      do mate = key_in(hash13(second_slot[s])); while (mate == second_slot[s]);
      push_one(mate, 1'b1);
      push_one(second_slot[s], 1'b1);
      lane_two[s] = lone_key_of_slice(s);
      push_beat(56'h0, 56'h0, lane_two[s], 56'h0, 4'b0100, 1'b1);
    end
    lane_three = lone_key_of_slice(0);
    push_beat(56'h0, 56'h0, 56'h0, lane_three, 4'b1000, 1'b1);
    wait_drain(4000);

    // Fill every front table, so that the first pairs are evicted and demoted
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < FILL_KEYS; i++)
        fill[s].push_back(lone_key_of_slice(s));
    for (int i = 0; i < FILL_KEYS; i++)
      for (int round = 0; round < 4; round++)
        for (int s = 0; s < SLICES; s++)
          push_beat(fill[s][i], fill[s][i], fill[s][i], fill[s][i], 4'b1111, 1'b1);
    wait_drain(20000);

    for (int s = 0; s < SLICES; s++) begin
      hot_window(first[s][2], $sformatf("slice %0d, promoted in a pair and evicted", s));
      hot_window(second_slot[s], $sformatf("slice %0d, second slot of its bucket", s));
      hot_window(lane_two[s], $sformatf("slice %0d, first seen alone in lane 2", s));
    end
    hot_window(lane_three, "slice 0, first seen alone in lane 3");
  endtask

  // ==========================================================================
  // latency: single misses into an idle unit
  // ==========================================================================

  task automatic test_latency();
    bit [55:0] key;
    bit [55:0] keys [$];
    int        worst = 0;
    longint    sent_cycle;

    start_exact();
    valid_percent = 100;
    ready_percent = 100;
    u_scoreboard.latency_start();

    // One key at a time, to every slice and bank, in every lane
    for (int i = 0; i < 32; i++) begin
      key = key_for(i % 8, (i / 8) % 4, $urandom_range(255));
      push_beat(key, key, key, key, 4'(1 << (i % 4)), i % 3 != 2);
      if (i % 3 == 2)
        push_end();
      wait_drain(2000);
      cycles(8);
      $display("single key %014h (slice %0d bank %0d): %0d cycles", key, i % 8, (i / 8) % 4, u_scoreboard.latency_last);
    end

    // Four keys for four slices in one beat
    for (int i = 0; i < 4; i++) begin
      keys = {};
      for (int lane = 0; lane < 4; lane++)
        keys.push_back(key_for(2 * lane + (i % 2), $urandom_range(3), $urandom_range(255)));
      push_keys(keys, 1'b1);
      wait_drain(2000);
      cycles(8);
    end

    // A lone key with no TLAST must leave without waiting for its batch end
    for (int trial = 0; trial < 4; trial++) begin
      key = lone_key();
      push_one(key, 1'b0);
      wait_sent(100);
      sent_cycle = cycle;
      cycles(LATENCY_LIMIT + 6);
      if (!u_scoreboard.left_in_open_batch(key))
        fail($sformatf("key %014h without TLAST has not left %0d cycles after it was taken", key, cycle - sent_cycle));
      else if (u_scoreboard.latency_last > LATENCY_LIMIT)
        fail($sformatf("key %014h without TLAST left after %0d cycles", key, u_scoreboard.latency_last));
      cycles(30 * trial);
      if (trial == 3) begin
        // Clear with the batch open: the unit must not hang waiting for its end
        u_scoreboard.clear_state();
        configure(0, DEFAULT_AGING, 1'b1);
      end
      push_one(key, 1'b1);
      wait_drain(2000);
    end

    worst = u_scoreboard.latency_max;
    $display("FIGURE miss_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT)
      fail($sformatf("miss latency %0d cycles, over %0d", worst, LATENCY_LIMIT));
    if (worst == 0)
      fail("no latency was measured");
  endtask

  // ==========================================================================
  // promotion: races around promotion and demotion
  // ==========================================================================

  // Repeat keys of one slice until their counts have crossed the threshold
  task automatic heat(ref bit [55:0] keys [$], input int rounds);
    for (int round = 0; round < rounds; round++)
      foreach (keys[i])
        push_beat(keys[i], keys[i], keys[i], keys[i], 4'b1111, i == keys.size() - 1);
    wait_drain(40000);
  endtask

  task automatic expect_held(bit [55:0] key, bit [1:0] state, string what);
    if (u_scoreboard.held_state(key) != state)
      fail($sformatf("%s: key %014h state %0d, expected %0d (1 new, 2 overflow)", what, key,
                     u_scoreboard.held_state(key), state));
  endtask

  task automatic test_promotion();
    bit [55:0] fill [$];
    bit [55:0] pool [$];
    bit [55:0] mates [$];
    bit [55:0] victim, promoted, late, x_key, y_key, k_key;
    bit [12:0] bucket;

    start_unit();
    configure(2, 15, 1'b0);
    valid_percent = 100;
    ready_percent = 100;
    single_copy_promotion();

    // R1: a copy of K follows K's promotion while a bucket mate stalls the tracker
    bucket = bucket_hash(1, 0, 10);
    bucket_taken[bucket] = 1'b1;
    k_key  = key_in(bucket);
    y_key  = key_in(bucket);
    push_one(k_key, 1'b1);
    wait_drain(4000);
    for (int trial = 0; trial < 6; trial++) begin
      ready_hold_low = (trial % 2 == 1);
      push_beat(y_key, k_key, 56'h0, 56'h0, 4'b0011, 1'b0);
      push_one(k_key, 1'b0);
      push_beat(key_for(1, 1, trial), 56'h0, 56'h0, 56'h0, 4'b0001, 1'b0);
      push_one(k_key, trial % 3 == 0);
      push_beat(key_for(1, 0, 10 + trial), k_key, y_key, k_key, 4'b1111, 1'b1);
      cycles(40 + 30 * trial);
      ready_hold_low = 1'b0;
      wait_drain(4000);
    end
    expect_held(k_key, 2'd1, "R1 promoted key");

    // Fill the slice 2 front table with hot keys
    for (int i = 0; i < 40; i++) begin
      do bucket = bucket_hash(2, $urandom_range(3), $urandom_range(255)); while (bucket_taken[bucket]);
      bucket_taken[bucket] = 1'b1;
      fill.push_back(key_in(bucket));
    end
    heat(fill, 6);

    // R2: the victim and the promoted key share a bucket
    do bucket = bucket_hash(2, $urandom_range(3), $urandom_range(255)); while (bucket_taken[bucket]);
    bucket_taken[bucket] = 1'b1;
    victim   = key_in(bucket);
    promoted = key_in(bucket);
    late     = key_in(bucket);
    push_one(victim, 1'b1);
    wait_drain(4000);
    push_one(victim, 1'b1);
    wait_drain(4000);
    push_one(promoted, 1'b1);
    wait_drain(4000);
    push_beat(promoted, victim, 56'h0, 56'h0, 4'b0011, 1'b0);
    push_beat(late, promoted, victim, late, 4'b1111, 1'b1);
    wait_drain(4000);
    heat(fill, 2);
    push_beat(victim, promoted, late, victim, 4'b1111, 1'b1);
    wait_drain(4000);
    expect_held(victim, 2'd1, "R2 victim");
    expect_held(promoted, 2'd1, "R2 promoted key");
    expect_held(late, 2'd2, "R2 third key of the bucket");

    // R3: K overflows, a bucket mate is promoted, K must overflow again
    do bucket = bucket_hash(4, $urandom_range(3), $urandom_range(255)); while (bucket_taken[bucket]);
    bucket_taken[bucket] = 1'b1;
    x_key = key_in(bucket);
    y_key = key_in(bucket);
    k_key = key_in(bucket);
    push_beat(x_key, y_key, 56'h0, 56'h0, 4'b0011, 1'b1);
    push_one(k_key, 1'b1);
    wait_drain(4000);
    push_one(x_key, 1'b1);
    wait_drain(4000);
    push_one(k_key, 1'b1);
    push_beat(y_key, y_key, 56'h0, 56'h0, 4'b0011, 1'b1);
    push_one(k_key, 1'b1);
    wait_drain(4000);
    mates = {};
    for (int i = 0; i < 40; i++)
      mates.push_back(key_of_slice(4));
    heat(mates, 3);
    push_beat(k_key, x_key, y_key, k_key, 4'b1111, 1'b1);
    wait_drain(4000);
    expect_held(k_key, 2'd2, "R3 overflow key");

    // R12: full front table under uniform background keys
    pool = {};
    for (int i = 0; i < 48; i++)
      pool.push_back(key_of_slice(2));
    valid_percent = 90;
    ready_percent = 80;
    for (int beat = 0; beat < 1500; beat++)
      push_beat(random_key(), pool[$urandom_range(47)], random_key(), pool[$urandom_range(47)], 4'b1111, beat % 8 == 7);
    wait_drain(40000);
    foreach (pool[i])
      push_one(pool[i], i == pool.size() - 1);
    foreach (fill[i])
      push_one(fill[i], i == fill.size() - 1);
    wait_drain(40000);

    // Storm over a few buckets with long output stalls, threshold 1
    configure(1, 3, 1'b0);
    pool = {};
    for (int i = 0; i < 18; i++)
      pool.push_back(key_for(5, i % 2, 7 + (i % 3)));
    for (int phase = 0; phase < 6; phase++) begin
      push_mixed(pool, 120, 20, 5);
      ready_hold_low = 1'b1;
      cycles(60 + 20 * phase);
      ready_hold_low = 1'b0;
      cycles(200);
    end
    wait_drain(40000);

    promotion_across_clear();
    protocol_cases();
    slice_timing();
    front_table_cases(6);
    front_table_order(7);
    merge_count_cases();
    merge_count_under_reads();
    demotion_merge_cases();
  endtask

  // A clear empties the front table and every pending promotion, so keys
  // promoted before it leave as new after it, also once new promotions have
  // been installed
  task automatic promotion_across_clear();
    bit [55:0] earlier [SLICES][$];
    bit [55:0] later  [SLICES];
    bit [55:0] keys [$];

    valid_percent = 100;
    ready_percent = 100;
    clear_tables(2);
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 6; i++)
        earlier[s].push_back(lone_key_of_slice(s));
    for (int i = 0; i < 6; i++) begin
      for (int s = 0; s < SLICES; s += 2)
        push_beat(earlier[s][i], earlier[s][i], earlier[s + 1][i], earlier[s + 1][i], 4'b1111, 1'b1);
      cycles(12);
    end
    wait_drain(4000);

    clear_tables(2);
    for (int s = 0; s < SLICES; s++)
      later[s] = lone_key_of_slice(s);
    for (int s = 0; s < SLICES; s += 2)
      push_beat(later[s], later[s], later[s + 1], later[s + 1], 4'b1111, 1'b1);
    wait_drain(4000);
    cycles(40);

    keys = {};
    for (int s = 0; s < SLICES; s++)
      foreach (earlier[s][i])
        keys.push_back(earlier[s][i]);
    push_keys(keys, 1'b1);
    wait_drain(4000);
    foreach (keys[i])
      expect_held(keys[i], 2'd1, "key promoted before a clear, sent after it");
  endtask

  // ==========================================================================
  // promotion: model-checking counterexamples as directed cases
  // ==========================================================================

  // Each case is the input sequence of a protocol-model counterexample, one
  // beat per model cycle. Empty beats without TLAST stand for the idle cycles
  // of the trace, so the gaps reach the slice unchanged.

  localparam int FRONT_ENTRIES = 32;

  function automatic void push_idle(int count);
    for (int i = 0; i < count; i++)
      push_beat(56'h0, 56'h0, 56'h0, 56'h0, 4'b0000, 1'b0);
  endfunction

  function automatic void push_twice(bit [55:0] key, bit last);
    push_beat(key, key, 56'h0, 56'h0, 4'b0011, last);
  endfunction

  function automatic bit [12:0] free_bucket(int slice_index);
    bit [12:0] target;
    do target = bucket_hash(slice_index, $urandom_range(3), $urandom_range(255)); while (bucket_taken[target]);
    bucket_taken[target] = 1'b1;
    return target;
  endfunction

  // Another row of the same bank, so both buckets share one SRAM port
  function automatic bit [12:0] free_bucket_beside(bit [12:0] bucket);
    bit [12:0] target;
    do target = {8'($urandom), bucket[4:0]}; while (bucket_taken[target]);
    bucket_taken[target] = 1'b1;
    return target;
  endfunction

  function automatic bit [55:0] mate_of(bit [55:0] key);
    bit [55:0] mate;
    do mate = key_in(hash13(key)); while (mate == key);
    return mate;
  endfunction

  // The models have one front-table entry. Leaving one entry of 32 free and
  // the others hotter than any case key makes the next install take the free
  // entry and the one after it evict that install, as in the traces.
  task automatic fill_front_tables(int slices [$]);
    bit [55:0] fill [SLICES][$];
    foreach (slices[s])
      for (int i = 0; i < FRONT_ENTRIES - 1; i++)
        fill[slices[s]].push_back(lone_key_of_slice(slices[s]));
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < FRONT_ENTRIES - 1; i++)
        foreach (slices[s])
          push_beat(fill[slices[s]][i], fill[slices[s]][i], fill[slices[s]][i], fill[slices[s]][i], 4'b1111,
                    i == FRONT_ENTRIES - 2);
      wait_drain(8000);
    end
  endtask

  // Every case key again in a later batch, with one new key in each case
  // bucket. A key lost from its bucket leaves as new a second time, and a
  // slot freed by mistake lets a new key in where it must overflow.
  task automatic send_again(bit [55:0] keys [$], string what);
    bit [55:0] probes [$];
    probes = keys;
    foreach (keys[i])
      probes.push_back(key_in(hash13(keys[i])));
    push_keys(probes, 1'b1);
    wait_drain(4000);
    foreach (keys[i])
      expect_held(keys[i], 2'd1, what);
  endtask

  task automatic protocol_cases();
    bit [55:0] k1, k2, k3;
    bit [55:0] queue_keys [$];
    bit [12:0] bucket;
    int        base;
    int        checked;
    int        filled [$]     = '{1, 5, 6};
    int        case1_gaps [10] = '{4, 0, 1, 2, 3, 5, 6, 7, 8, 9};

    valid_percent = 100;
    ready_percent = 100;
    wait_drain(20000);
    u_scoreboard.clear_state();
    configure(2, 15, 1'b1);
    fill_front_tables(filled);

    // Model-checking case 1: demotion outside the tracker. K1 is installed
    // into the free entry, K3's install evicts it, and K2's insert meets the
    // demotion of K1 in bucket 0. The gap before K2 is swept around the
    // trace's four idle cycles.
    foreach (case1_gaps[trial]) begin
      $display("model-checking case 1: demotion outside the tracker, %0d idle cycles before K2", case1_gaps[trial]);
      bucket = free_bucket(1);
      k1 = key_in(bucket);
      k2 = mate_of(k1);
      k3 = key_in(free_bucket_beside(bucket));
      push_one(k1, 1'b1);
      push_one(k1, 1'b0);
      push_one(k1, 1'b0);
      push_idle(2);
      push_twice(k3, 1'b0);
      push_idle(case1_gaps[trial]);
      push_one(k2, 1'b0);
      push_end();
      wait_drain(4000);
      send_again('{k1, k2, k3}, "model-checking case 1");
    end

    // Model-checking case 2: promotion frees the slot. K1 reaches the
    // threshold on its insert while its batch-1 copy waits behind K2.
    $display("model-checking case 2: promotion frees the slot");
    bucket = free_bucket(2);
    k1 = key_in(bucket);
    k2 = mate_of(k1);
    push_twice(k1, 1'b0);
    push_one(k2, 1'b1);
    push_one(k1, 1'b0);
    push_idle(2);
    push_one(k1, 1'b0);
    push_idle(1);
    push_one(k1, 1'b0);
    push_end();
    wait_drain(4000);
    send_again('{k1, k2}, "model-checking case 2");

    // Message form of case 2, where the second K3 reads the bucket before
    // the install
    $display("model-checking case 2: promotion frees the slot, message form");
    bucket = free_bucket(2);
    k1 = key_in(bucket);
    k3 = mate_of(k1);
    push_one(k1, 1'b1);
    push_twice(k3, 1'b0);
    push_one(k3, 1'b0);
    push_end();
    wait_drain(4000);
    send_again('{k1, k3}, "model-checking case 2, message form");

    // Model-checking case 3: a copy merges into the entry in its outcome
    // cycle. The lost count shows at the ports only as a later promotion.
    $display("model-checking case 3: merge into the entry in its outcome cycle");
    k1 = key_in(free_bucket(3));
    for (int i = 0; i < 5; i++)
      push_one(k1, 1'b0);
    push_end();
    wait_drain(4000);
    send_again('{k1}, "model-checking case 3");

    // Model-checking case 4: insert at the threshold not promoted. The two
    // K2 copies merge in the tracker and insert with count 2.
    $display("model-checking case 4: insert at the threshold");
    bucket = free_bucket(4);
    k1 = key_in(bucket);
    k2 = mate_of(k1);
    push_one(k1, 1'b0);
    push_end();
    push_one(k2, 1'b0);
    push_one(k2, 1'b0);
    push_one(k1, 1'b0);
    push_one(k1, 1'b0);
    push_end();
    wait_drain(4000);
    send_again('{k1, k2}, "model-checking case 4");

    // Model-checking case 6: stage 9 waiting on a full promotion queue.
    // K2's install evicts K1 while K3 of batch 1 follows the older K3.
    $display("model-checking case 6: outcome waiting on a full promotion queue");
    bucket = free_bucket(6);
    k1 = key_in(bucket);
    k2 = mate_of(k1);
    k3 = key_in(free_bucket_beside(bucket));
    base = u_scoreboard.in_batch;
    u_scoreboard.file_batch(base);
    u_scoreboard.file_expect(base, k3, 1'b0);
    u_scoreboard.file_expect(base, k1, 1'b0);
    u_scoreboard.file_expect(base, k2, 1'b0);
    u_scoreboard.file_batch(base + 1);
    checked = u_scoreboard.file_checked;
    push_one(k3, 1'b0);
    push_twice(k1, 1'b0);
    push_twice(k2, 1'b0);
    push_one(k3, 1'b1);
    push_idle(2);
    push_one(k3, 1'b0);
    push_idle(1);
    push_end();
    wait_drain(4000);
    if (u_scoreboard.file_checked - checked != 2)
      fail("model-checking case 6: batches 0 and 1 were not both checked");
    send_again('{k1, k2, k3}, "model-checking case 6");

    // The slice's promotion queue holds four keys, not one. Three more keys
    // that promote on insert are placed ahead, so K2 meets a full queue.
    $display("model-checking case 6: outcome waiting on a full promotion queue, four-entry queue");
    bucket = free_bucket(5);
    k1 = key_in(bucket);
    k2 = mate_of(k1);
    k3 = key_in(free_bucket_beside(bucket));
    queue_keys = {};
    for (int i = 0; i < 3; i++)
      queue_keys.push_back(key_in(free_bucket(5)));
    base = u_scoreboard.in_batch;
    u_scoreboard.file_batch(base);
    u_scoreboard.file_expect(base, k3, 1'b0);
    u_scoreboard.file_expect(base, k1, 1'b0);
    u_scoreboard.file_expect(base, k2, 1'b0);
    foreach (queue_keys[i])
      u_scoreboard.file_expect(base, queue_keys[i], 1'b0);
    u_scoreboard.file_batch(base + 1);
    checked = u_scoreboard.file_checked;
    push_one(k3, 1'b0);
    foreach (queue_keys[i])
      push_twice(queue_keys[i], 1'b0);
    push_twice(k1, 1'b0);
    push_twice(k2, 1'b0);
    push_one(k3, 1'b1);
    push_idle(2);
    push_one(k3, 1'b0);
    push_idle(1);
    push_end();
    wait_drain(4000);
    if (u_scoreboard.file_checked - checked != 2)
      fail("model-checking case 6, four-entry queue: batches 0 and 1 were not both checked");
    send_again('{k1, k2, k3}, "model-checking case 6, four-entry queue");

    // Model-checking case 7: entry freed when its write-back is sent. The
    // second K2 follows the first after every gap up to the write-back.
    for (int gap = 0; gap < 8; gap++) begin
      $display("model-checking case 7: entry freed at write-back issue, %0d idle cycles", gap);
      k2 = key_in(free_bucket(7));
      push_twice(k2, 1'b1);
      push_idle(gap);
      push_one(k2, 1'b0);
      push_end();
      wait_drain(4000);
      send_again('{k2}, "model-checking case 7");
    end
  endtask

  // ==========================================================================
  // promotion: every slice gives the same output timing
  // ==========================================================================

  // All eight slices are one design, so one sequence sent to each slice in
  // turn, with the other slices idle, must give the same output beats at the
  // same offsets. The sequences use the same banks and rows in every slice.
  // Each output beat is logged as its offset from the first input beat of
  // its group, with the sequence index and flag of each key and the TLAST.

  bit        timing_arm   = 1'b0;
  bit        timing_on    = 1'b0;
  longint    timing_cycle = 0;
  longint    timing_start = 0;
  int        timing_index [bit [55:0]];
  string     timing_trace [$];

  always @(posedge core_clk) begin
    string line;
    bit [55:0] key;
    timing_cycle++;
    if (timing_arm && s_axis_tvalid && s_axis_tready) begin
      timing_arm   = 1'b0;
      timing_start = timing_cycle;
    end
    if (timing_on && m_axis_tvalid && m_axis_tready) begin
      line = $sformatf("%0d:", timing_cycle - timing_start);
      for (int lane = 0; lane < 4; lane++)
        if (m_axis_tkeep[lane]) begin
          key  = m_axis_tdata[64*lane +: 56];
          line = {line, $sformatf(" %0d%s", timing_index.exists(key) ? timing_index[key] : -1,
                                  m_axis_tuser[lane] ? "o" : "n")};
        end
      if (m_axis_tlast)
        line = {line, " last"};
      timing_trace.push_back(line);
    end
  end

  typedef struct {
    int bank;
    int row;
  } place_t;

  place_t timing_places [$];

  // One bank and row for each sequence index, free in every slice
  function automatic void timing_plan(int count);
    place_t place;
    bit     free;
    timing_places = {};
    while (timing_places.size() < count) begin
      place.bank = $urandom_range(3);
      place.row  = $urandom_range(255);
      free = 1'b1;
      for (int s = 0; s < SLICES; s++)
        free &= !bucket_taken[bucket_hash(s, place.bank, place.row)];
      if (free) begin
        for (int s = 0; s < SLICES; s++)
          bucket_taken[bucket_hash(s, place.bank, place.row)] = 1'b1;
        timing_places.push_back(place);
      end
    end
  endfunction

  function automatic void timing_keys(int slice_index, int first, int count, ref bit [55:0] keys [$]);
    bit [55:0] key;
    keys = {};
    for (int i = first; i < first + count; i++) begin
      key = key_for(slice_index, timing_places[i].bank, timing_places[i].row);
      timing_index[key] = i;
      keys.push_back(key);
    end
  endfunction

  function automatic void push_copies(bit [55:0] key, int copies, bit last);
    push_beat(key, key, key, key, 4'((1 << copies) - 1), last);
  endfunction

  task automatic timing_group(string name);
    wait_drain(20000);
    timing_trace.push_back(name);
    timing_arm = 1'b1;
  endtask

  // T = 3. Twelve keys enter the front table at hit count 3 and twenty at 12
  // or more. Each of eleven keys that promote on insert with count 4 then
  // evicts the coldest entry, and one-beat batches of the coldest cold key
  // follow. Later copies of every cold key must find it promoted again. Nine
  // keys then promote back to back, in bursts of four, one and four, and
  // later copies must find them installed.
  task automatic timing_promotion(int slice_index);
    bit [55:0] cold [$], hot [$], promoted [$], queued [$];
    timing_keys(slice_index, 0, 12, cold);
    timing_keys(slice_index, 12, 20, hot);
    timing_keys(slice_index, 32, 11, promoted);
    timing_keys(slice_index, 43, 9, queued);

    timing_group("fill");
    foreach (cold[i]) begin
      push_copies(cold[i], 3, 1'b1);
      push_idle(4);
    end
    foreach (hot[i]) begin
      push_copies(hot[i], 4, 1'b1);
      push_idle(4);
    end
    for (int round = 0; round < 2; round++)
      foreach (hot[i])
        push_copies(hot[i], 4, 1'b1);

    timing_group("evictions");
    foreach (promoted[j]) begin
      push_copies(promoted[j], 4, 1'b1);
      for (int i = 0; i < 8; i++)
        push_one(cold[j], 1'b1);
      push_idle(16);
    end

    timing_group("evicted keys again");
    for (int j = 0; j < promoted.size(); j++)
      for (int i = 0; i < 8; i++)
        push_one(cold[j], 1'b1);

    timing_group("promotions back to back");
    for (int i = 0; i < 4; i++)
      push_copies(queued[i], 4, 1'b1);
    push_idle(24);
    push_copies(queued[4], 4, 1'b1);
    push_idle(24);
    for (int i = 5; i < 9; i++)
      push_copies(queued[i], 4, 1'b1);

    timing_group("queued keys again");
    foreach (queued[i])
      for (int k = 0; k < 8; k++)
        push_one(queued[i], 1'b1);
  endtask

  // T = 4. A key merges three times into its tail entry behind seven other
  // keys, so it arrives with count 3 and is not promoted, and a second key
  // merges four times and is. Keys follow each after a gap, so that an
  // install shows in their timing.
  task automatic timing_tail_merge(int slice_index);
    bit [55:0] keys [$];
    for (int copies = 3; copies <= 4; copies++) begin
      timing_keys(slice_index, 52 + 16 * (copies - 3), 16, keys);
      timing_group($sformatf("tail merge of %0d copies", copies));
      push_beat(keys[0], keys[1], keys[2], keys[3], 4'b1111, 1'b0);
      push_beat(keys[4], keys[5], keys[6], keys[7], 4'b1111, 1'b0);
      for (int i = 1; i < copies; i++)
        push_one(keys[7], 1'b0);
      push_end();
      push_idle(6);
      for (int i = 8; i < 16; i++)
        push_one(keys[i], 1'b1);
    end
  endtask

  task automatic slice_timing();
    string reference [$];
    int    mismatches;

    valid_percent = 100;
    ready_percent = 100;
    timing_plan(84);
    wait_drain(20000);
    u_scoreboard.clear_state();
    configure(3, 15, 1'b1);

    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1)
        configure(4, 15, 1'b0);
      for (int s = 0; s < SLICES; s++) begin
        timing_trace = {};
        timing_on    = 1'b1;
        if (phase == 0)
          timing_promotion(s);
        else
          timing_tail_merge(s);
        wait_drain(20000);
        timing_on = 1'b0;
        if (s == 0) begin
          reference = timing_trace;
          $display("slice timing, phase %0d: %0d output beats from slice 0", phase, reference.size());
          continue;
        end
        mismatches = 0;
        for (int i = 0; i < reference.size() || i < timing_trace.size(); i++) begin
          if (i < reference.size() && i < timing_trace.size() && reference[i] == timing_trace[i])
            continue;
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("slice timing, phase %0d: slice %0d line %0d is '%s', slice 0 gave '%s'", phase, s, i,
                           (i < timing_trace.size()) ? timing_trace[i] : "nothing",
                           (i < reference.size()) ? reference[i] : "nothing"));
        end
        if (mismatches == 0)
          $display("slice timing, phase %0d: slice %0d matches slice 0", phase, s);
      end
    end
  endtask

  // ==========================================================================
  // promotion: front-table contents seen through a bucket mate's latency
  // ==========================================================================

  // A key that waits in its queue behind a front-table hit leaves one cycle
  // after it would alone. Behind a key that reads the bank it waits for that
  // key's tracker entry, since both share a bank and row. An overflow key in
  // the probed key's bucket gets a result in every batch, so it can measure
  // this as often as needed without changing the bucket.

  bit [55:0] probe_key   = '0;
  bit        probe_arm   = 1'b0;
  longint    probe_clock = 0;
  longint    probe_start = 0;
  longint    probe_seen  = -1;

  always @(posedge core_clk) begin
    probe_clock++;
    if (probe_arm && s_axis_tvalid && s_axis_tready) begin
      probe_arm   = 1'b0;
      probe_start = probe_clock;
    end
    if (!probe_arm && probe_seen < 0 && m_axis_tvalid && m_axis_tready)
      for (int lane = 0; lane < 4; lane++)
        if (m_axis_tkeep[lane] && m_axis_tdata[64*lane +: 56] == probe_key)
          probe_seen = probe_clock;
  end

  bit        probe_bucket_used [8192];
  bit [55:0] probe_spill [bit [55:0]];

  function automatic bit [55:0] probe_fresh_key(int slice_index, int bank, int row);
    bit [12:0] bucket;
    do begin
      bucket = bucket_hash(slice_index, bank < 0 ? $urandom_range(3) : bank,
                           row < 0 ? $urandom_range(255) : row);
      if (row >= 0)
        row = (row + 1) % 64;
    end while (probe_bucket_used[bucket]);
    probe_bucket_used[bucket] = 1'b1;
    return key_in(bucket);
  endfunction

  // Fill each key's bucket with a mate and keep a third key that overflows
  task automatic probe_prepare(bit [55:0] keys [$]);
    bit [55:0] mates [$];
    bit [55:0] spills [$];
    foreach (keys[i]) begin
      mates.push_back(key_in(hash13(keys[i])));
      spills.push_back(key_in(hash13(keys[i])));
      probe_spill[keys[i]] = spills[i];
    end
    foreach (mates[i])
      push_one(mates[i], i == mates.size() - 1);
    wait_drain(4000);
    foreach (spills[i])
      push_one(spills[i], i == spills.size() - 1);
    wait_drain(4000);
  endtask

  task automatic probe_latency(bit [55:0] leading, bit [55:0] watched, output int latency);
    wait_drain(4000);
    probe_key  = watched;
    probe_seen = -1;
    probe_arm  = 1'b1;
    if (leading == '0)
      push_one(watched, 1'b1);
    else
      push_beat(leading, watched, 56'h0, 56'h0, 4'b0011, 1'b1);
    wait_drain(4000);
    latency = (probe_seen < 0) ? -1 : int'(probe_seen - probe_start);
  endtask

  task automatic expect_front(bit [55:0] key, bit held, string what);
    int alone, behind;
    probe_latency('0, probe_spill[key], alone);
    probe_latency(key, probe_spill[key], behind);
    if (alone < 0 || behind < 0)
      fail($sformatf("%s: overflow key %014h gave no result", what, probe_spill[key]));
    else if ((behind <= alone + 1) != held)
      fail($sformatf("%s: key %014h %s the front table (bucket mate %0d cycles alone, %0d behind it)",
                     what, key, held ? "missing from" : "found in", alone, behind));
  endtask

  // T = 3 after a clear. Thirty-two keys fill the table, the fourth (queue
  // slot 3) and the twenty-seventh at hit count 3, the others at 4, and all
  // must stay installed. The first and fourth sit in bank 3 with row bit 6
  // clear. A further promotion must evict the fourth key, and the fourth key
  // promoted again must evict the first on a tie. Each demotion must let its
  // key promote again. Four promotions back to back into an empty table must
  // all be installed. A key inserted with two copies must stay in the bank.
  task automatic front_table_cases(int slice_index);
    bit [55:0] fill [$], queued [$], keys [$];
    bit [55:0] extra, twice;

    wait_drain(20000);
    u_scoreboard.clear_state();
    configure(3, 15, 1'b1);
    for (int i = 0; i < 8192; i++)
      probe_bucket_used[i] = 1'b0;

    // Fill
    for (int i = 0; i < 32; i++)
      fill.push_back(probe_fresh_key(slice_index, (i == 0 || i == 3) ? 3 : -1, (i == 0 || i == 3) ? 5 : -1));
    foreach (fill[i]) begin
      push_copies(fill[i], (i == 3 || i == 26) ? 3 : 4, 1'b1);
      wait_drain(4000);
    end
    probe_prepare(fill);
    foreach (fill[i])
      expect_front(fill[i], 1'b1, $sformatf("full table, key %0d", i));

    // Eviction and promotion again
    push_one(probe_fresh_key(slice_index, -1, -1), 1'b1);
    extra = probe_fresh_key(slice_index, -1, -1);
    push_copies(extra, 4, 1'b1);
    wait_drain(4000);
    probe_prepare('{extra});
    expect_front(extra, 1'b1, "promotion into a full table");
    expect_front(fill[26], 1'b1, "key tied with the victim at a higher index");
    expect_front(fill[3], 1'b0, "evicted key");
    push_copies(fill[3], 2, 1'b1);
    wait_drain(4000);
    expect_front(fill[3], 1'b1, "evicted key promoted again");
    expect_front(fill[0], 1'b0, "entry 0 evicted on a tie");
    push_copies(fill[0], 2, 1'b1);
    wait_drain(4000);
    expect_front(fill[0], 1'b1, "entry 0 key promoted again");

    // Back to back
    wait_drain(20000);
    u_scoreboard.clear_state();
    configure(3, 15, 1'b1);
    for (int i = 0; i < 4; i++)
      queued.push_back(probe_fresh_key(slice_index, -1, -1));
    foreach (queued[i])
      push_copies(queued[i], 4, 1'b1);
    wait_drain(4000);
    probe_prepare(queued);
    foreach (queued[i])
      expect_front(queued[i], 1'b1, $sformatf("promotion %0d of four back to back", i));

    // Below the threshold
    twice = probe_fresh_key(slice_index, -1, -1);
    push_copies(twice, 2, 1'b1);
    wait_drain(4000);
    probe_prepare('{twice});
    expect_front(twice, 1'b0, "key inserted with two copies at T = 3");
  endtask

  // T = 3 after a clear. Every entry is free with the same value, so the
  // installs take the entries in index order. Thirty-two keys at hit count 3
  // fill the table, and thirty-one keys at hit count 4 then evict on ties,
  // lowest index first, so only the last fill key may stay.
  task automatic front_table_order(int slice_index);
    bit [55:0] fill [$];
    bit [55:0] later;

    wait_drain(20000);
    u_scoreboard.clear_state();
    configure(3, 15, 1'b1);
    for (int i = 0; i < 8192; i++)
      probe_bucket_used[i] = 1'b0;

    for (int i = 0; i < FRONT_ENTRIES; i++) begin
      fill.push_back(probe_fresh_key(slice_index, -1, -1));
      push_copies(fill[i], 3, 1'b1);
      wait_drain(4000);
    end
    for (int i = 0; i < FRONT_ENTRIES - 1; i++) begin
      later = probe_fresh_key(slice_index, -1, -1);
      push_copies(later, 4, 1'b1);
      wait_drain(4000);
    end

    probe_prepare(fill);
    foreach (fill[i])
      expect_front(fill[i], i == FRONT_ENTRIES - 1, $sformatf("install order, fill key %0d after %0d ties", i,
                                                               FRONT_ENTRIES - 1));
  endtask

  // T = 2 with an empty front table. Seventeen keys of slice 2 arrive one a
  // cycle in lane 0, with their banks taken in turn so that no write-back
  // holds a read back. Each key is then written into the ingress queue while
  // the slice reads the entry ahead of it, and together they pass through
  // every slot of the queue. Every other key takes the second slot of a
  // bucket whose first slot holds a mate, and two keys of other slices arrive
  // alone in lane 3. Every key has been seen once, so one more copy must
  // promote it.
  task automatic single_copy_promotion();
    bit [55:0] keys [$];
    bit [55:0] mates [$];
    bit [55:0] lane_three [2];
    bit [12:0] bucket;
    int        sweep_keys = 17;

    for (int i = 0; i < sweep_keys; i++) begin
      do bucket = bucket_hash(2, i % 4, $urandom_range(255)); while (bucket_taken[bucket]);
      bucket_taken[bucket] = 1'b1;
      keys.push_back(key_in(bucket));
      if (i % 2 == 1)
        mates.push_back(mate_of(keys[i]));
    end
    lane_three[0] = lone_key_of_slice(4);
    lane_three[1] = lone_key_of_slice(6);

    // Mates into the first slots
    push_keys(mates, 1'b1);
    wait_drain(4000);

    // One copy of each key
    for (int i = 0; i < sweep_keys; i++) begin
      if (i % 8 == 4)
        push_beat(keys[i], 56'h0, 56'h0, lane_three[i / 8], 4'b1001, 1'b0);
      else
        push_one(keys[i], i == sweep_keys - 1);
    end
    wait_drain(4000);

    // Second copies, spaced so that the promotion queue never fills
    foreach (lane_three[i])
      keys.push_back(lane_three[i]);
    foreach (keys[i]) begin
      push_one(keys[i], 1'b0);
      push_idle(4);
    end
    push_end();
    wait_drain(4000);

    probe_prepare(keys);
    foreach (keys[i])
      expect_front(keys[i], 1'b1, $sformatf("key %0d promoted by its second copy at T = 2", i));
  endtask

  // T = 40 after a clear, with slices 1 and 2 disabled while their queues
  // fill. Each gets one copy of its key, a key of another bank, and then one
  // queue entry of 39 or 38 tail-merged copies of the key. The copies add up
  // wherever the entries meet, so the key of slice 1 reaches 40 and must be
  // promoted, and that of slice 2 reaches 39 and must stay in the bank.
  task automatic merge_count_cases();
    bit [55:0] keys [$];
    int        copies [2] = '{39, 38};
    int        slices [2] = '{1, 2};

    wait_drain(20000);
    u_scoreboard.clear_state();
    configure(40, 15, 1'b1);
    slice_enable = 8'hFF & ~8'h06;
    configure(40, 15, 1'b0);
    for (int i = 0; i < 8192; i++)
      probe_bucket_used[i] = 1'b0;

    foreach (slices[i]) begin
      keys.push_back(probe_fresh_key(slices[i], 0, -1));
      push_one(keys[i], 1'b0);
      push_one(probe_fresh_key(slices[i], 1, -1), 1'b0);
      for (int left = copies[i]; left > 0; left -= 4)
        push_copies(keys[i], (left < 4) ? left : 4, 1'b0);
    end
    push_end();
    wait_sent(400);
    cycles(20);
    slice_enable = 8'hFF;
    configure(40, 15, 1'b0);
    wait_drain(4000);

    probe_prepare(keys);
    expect_front(keys[0], 1'b1, "copies merged to 40 of T = 40");
    expect_front(keys[1], 1'b0, "copies merged to 39 of T = 40");
  endtask

  // T = 40 after a clear, with four keys of each slice installed at T = 2.
  // Each round sends a key alone, then the key with three of the installed
  // keys, then the fourth. The key's entry takes its second copy by a tail
  // merge, and the rounds place that entry five slots apart, which reaches
  // every slot of the queue. The installed keys are front-table hits, so the
  // slice keeps reading while the merges happen. Twenty rounds bring the key
  // to exactly 40, and it must be promoted.
  task automatic merge_count_under_reads();
    bit [55:0] installed [SLICES][4];
    bit [55:0] keys [$];

    valid_percent = 100;
    ready_percent = 100;
    wait_drain(20000);
    u_scoreboard.clear_state();
    configure(2, 15, 1'b1);
    for (int i = 0; i < 8192; i++)
      probe_bucket_used[i] = 1'b0;

    for (int i = 0; i < 4; i++) begin
      for (int s = 0; s < SLICES; s++) begin
        installed[s][i] = probe_fresh_key(s, -1, -1);
        push_copies(installed[s][i], 2, 1'b1);
      end
      wait_drain(4000);
    end
    configure(40, 15, 1'b0);

    for (int s = 0; s < SLICES; s++) begin
      keys.push_back(probe_fresh_key(s, -1, -1));
      for (int round = 0; round < 20; round++) begin
        push_one(keys[s], 1'b0);
        push_beat(keys[s], installed[s][0], installed[s][1], installed[s][2], 4'b1111, 1'b0);
        push_one(installed[s][3], 1'b0);
      end
      push_end();
      wait_drain(4000);
    end

    probe_prepare(keys);
    foreach (keys[s])
      expect_front(keys[s], 1'b1, $sformatf("slice %0d, twenty entries merged to 40 of T = 40 under reads", s));
  endtask

  function automatic string place_name(bit held);
    if (held)
      return "in the front table";
    return "in the bank";
  endfunction

  // T = 2, with 31 hot entries and one cold one in every front table. Four
  // slices run side by side, one lane each. In each trial V is installed by
  // two copies, and K, also by two copies, evicts it. Key X of another bank
  // and then a copy of V follow K after a gap, so that for some gaps the copy
  // meets V's demotion in the tracker and joins it, and for longer ones reads
  // the bank after the demotion's write and promotes V again. A copy joins a
  // demotion of its key whatever its batch, so every gap must give the same
  // outcome with X ending the batch, which puts the copy in a later batch
  // than the demotion, as without.
  task automatic demotion_merge_cases();
    bit [55:0] victims [$];
    bit [55:0] promoted [4], spacers [4];
    bit [12:0] bucket, spacer_bucket;
    int        alone, behind;
    bit        held [2][4];
    int        outcomes [2] = '{0, 0};
    int        filled [$] = '{0, 1, 2, 3, 4, 5, 6, 7};

    valid_percent = 100;
    ready_percent = 100;
    wait_drain(20000);
    u_scoreboard.clear_state();
    configure(2, 15, 1'b1);
    fill_front_tables(filled);

    for (int group = 0; group < 2; group++) begin
      for (int gap = 0; gap < 10; gap++) begin
        for (int later = 0; later < 2; later++) begin
          victims = {};
          for (int lane = 0; lane < 4; lane++) begin
            bucket         = free_bucket(4 * group + lane);
            victims.push_back(key_in(bucket));
            promoted[lane] = key_in(free_bucket(4 * group + lane));
            do spacer_bucket = free_bucket(4 * group + lane); while (spacer_bucket[4:3] == bucket[4:3]);
            spacers[lane]  = key_in(spacer_bucket);
          end
          push_beat(victims[0], victims[1], victims[2], victims[3], 4'b1111, 1'b0);
          push_beat(victims[0], victims[1], victims[2], victims[3], 4'b1111, 1'b1);
          wait_drain(4000);
          push_beat(promoted[0], promoted[1], promoted[2], promoted[3], 4'b1111, 1'b0);
          push_beat(promoted[0], promoted[1], promoted[2], promoted[3], 4'b1111, 1'b0);
          push_idle(gap);
          push_beat(spacers[0], spacers[1], spacers[2], spacers[3], 4'b1111, 1'(later));
          push_beat(victims[0], victims[1], victims[2], victims[3], 4'b1111, 1'b1);
          wait_drain(4000);

          probe_prepare(victims);
          foreach (victims[lane]) begin
            probe_latency('0, probe_spill[victims[lane]], alone);
            probe_latency(victims[lane], probe_spill[victims[lane]], behind);
            if (alone < 0 || behind < 0)
              fail($sformatf("demotion merge, gap %0d: overflow key %014h gave no result", gap,
                             probe_spill[victims[lane]]));
            held[later][lane] = behind <= alone + 1;
            outcomes[held[later][lane]]++;
          end
        end

        for (int lane = 0; lane < 4; lane++) begin
          $display("demotion merge, slice %0d, gap %0d: victim %s with the copy in its batch, %s in a later batch",
                   4 * group + lane, gap, place_name(held[0][lane]), place_name(held[1][lane]));
          if (held[0][lane] != held[1][lane])
            fail($sformatf("demotion merge, slice %0d, gap %0d: victim %s with the copy in its batch, %s with the copy in a later batch",
                           4 * group + lane, gap, place_name(held[0][lane]), place_name(held[1][lane])));
        end
      end
    end
    if (outcomes[0] == 0 || outcomes[1] == 0)
      fail("demotion merge: the gaps did not reach both a merge and a later bank read");
  endtask

  // ==========================================================================
  // batches: batch ends, empty beats, TKEEP patterns, random handshakes
  // ==========================================================================

  string vector_path = "tests/cases/batches.txt";

  task automatic play_vectors();
    int        handle;
    string     line;
    int        last, keep, index, count, flag, parsed;
    bit [63:0] lanes [4];
    bit [55:0] key;
    int        base    = u_scoreboard.in_batch;
    int        current = 0;
    int        batches_in_file = 0;
    beat_t     beat;

    void'($value$plusargs("vectors=%s", vector_path));
    handle = $fopen(vector_path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", vector_path));
      finish_run();
    end
    while (!$feof(handle)) begin
      if ($fgets(line, handle) == 0)
        break;
      if (line.len() == 0 || line[0] == "#" || line == "\n" || line == "end\n" || line == "end")
        continue;
      if ($sscanf(line, "beat %d %h %h %h %h %h", last, keep, lanes[0], lanes[1], lanes[2], lanes[3]) == 6) begin
        beat.data = {lanes[3], lanes[2], lanes[1], lanes[0]};
        beat.keep = 4'(keep);
        beat.last = 1'(last);
        beats.push_back(beat);
      end else if ($sscanf(line, "batch %d %d", index, count) == 2) begin
        current = base + index;
        u_scoreboard.file_batch(current);
        batches_in_file++;
      end else if ($sscanf(line, "key %h %d", key, flag) == 2) begin
        u_scoreboard.file_expect(current, key, 1'(flag));
      end else begin
        fail($sformatf("%s: unparsed line '%s'", vector_path, line));
      end
    end
    $fclose(handle);
    $display("vectors: %0d beats and %0d batches from %s", beats.size(), batches_in_file, vector_path);
    if (batches_in_file == 0)
      fail("the vector file holds no batch");

    valid_percent = 75;
    ready_percent = 60;
    parsed = u_scoreboard.file_checked;
    wait_drain(40000);
    if (u_scoreboard.file_checked - parsed != batches_in_file)
      fail($sformatf("%0d of %0d vector-file batches were checked", u_scoreboard.file_checked - parsed,
                     batches_in_file));
  endtask

  // Each slice gets an overflow key K alone, and the next beat ends the
  // batch with no key for that slice while K is on offer, so the end rides
  // on K as it is read (early batch end). With the queue empty, K comes again
  // in a later batch. No entry is waiting then, so K must not merge and must
  // leave as overflow in that batch too.
  task automatic overflow_after_early_end();
    bit [55:0] x_key, y_key, k_key;
    bit [12:0] bucket;
    int        other;

    valid_percent = 100;
    ready_percent = 100;
    for (int s = 0; s < SLICES; s++) begin
      for (int trial = 0; trial < 2; trial++) begin
        bucket = free_bucket(s);
        x_key  = key_in(bucket);
        y_key  = mate_of(x_key);
        do k_key = key_in(bucket); while (k_key == x_key || k_key == y_key);
        other = (s + 1 + trial) % SLICES;
        push_beat(x_key, y_key, 56'h0, 56'h0, 4'b0011, 1'b1);
        wait_drain(4000);

        push_beat(k_key, k_key, k_key, k_key, 4'(1 << ((s + trial) % 4)), 1'b0);
        if (trial == 0)
          push_end();
        else
          push_one(key_of_slice(other), 1'b1);
        wait_drain(4000);

        push_beat(k_key, k_key, k_key, k_key, 4'(1 << ((s + 2 * trial + 1) % 4)), 1'b1);
        wait_drain(4000);
        expect_held(k_key, 2'd2, $sformatf("slice %0d overflow key after an early batch end", s));
      end
    end
  endtask

  // The lowest lane of a slice repeats that slice's youngest key and the
  // lanes above it carry new keys of the slice, so the new keys are placed
  // behind a tail merge. Each lane pattern runs for forty beats, which moves
  // the queue's write position through every slot, and every other pattern
  // runs under an output stall that fills the queue. Every new key must
  // leave as new.
  task automatic keys_behind_tail_merge();
    bit [55:0] lanes [4];
    bit [55:0] youngest;
    bit [55:0] newest;
    bit        merged;
    bit [3:0]  own [4] = '{4'b1001, 4'b0011, 4'b1110, 4'b1111};

    valid_percent = 100;
    ready_percent = 100;
    for (int s = 0; s < SLICES; s++) begin
      foreach (own[pattern]) begin
        youngest = key_of_slice(s);
        push_one(youngest, 1'b0);
        for (int beat = 0; beat < 40; beat++) begin
          merged = 1'b0;
          for (int lane = 0; lane < 4; lane++) begin
            if (!own[pattern][lane]) begin
              lanes[lane] = key_of_slice((s + 1 + lane) % SLICES);
            end else if (!merged) begin
              lanes[lane] = youngest;
              merged      = 1'b1;
            end else begin
              lanes[lane] = key_of_slice(s);
              newest      = lanes[lane];
            end
          end
          youngest = newest;
          push_beat(lanes[0], lanes[1], lanes[2], lanes[3], 4'b1111, beat % 20 == 19);
        end
        ready_hold_low = pattern % 2 == 1;
        cycles(30);
        ready_hold_low = 1'b0;
        wait_drain(4000);
      end
    end
  endtask

  task automatic test_batches();
    bit [55:0] pool [$];
    bit [55:0] x_key, y_key, k_key;
    bit [12:0] bucket;

    start_exact();
    play_vectors();

    // R5: an overflow key on both sides of TLAST with a full bucket
    bucket = bucket_hash(6, 2, 33);
    bucket_taken[bucket] = 1'b1;
    x_key = key_in(bucket);
    y_key = key_in(bucket);
    k_key = key_in(bucket);
    valid_percent = 100;
    ready_percent = 100;
    push_beat(x_key, y_key, 56'h0, 56'h0, 4'b0011, 1'b1);
    wait_drain(4000);
    for (int trial = 0; trial < 8; trial++) begin
      ready_hold_low = trial[0];
      push_beat(key_of_slice(6), k_key, 56'h0, 56'h0, 4'b0011, 1'b1);
      push_beat(k_key, key_of_slice(6), 56'h0, 56'h0, 4'b0011, trial[1]);
      push_beat(k_key, k_key, 56'h0, 56'h0, 4'b0011, 1'b1);
      cycles(10 * trial);
      ready_hold_low = 1'b0;
      wait_drain(4000);
    end
    expect_held(k_key, 2'd2, "R5 overflow key");
    overflow_after_early_end();
    keys_behind_tail_merge();

    // One-beat batches, random handshakes
    valid_percent = 70;
    ready_percent = 50;
    pool = {};
    push_mixed(pool, 200, 100, 40);
    wait_drain(40000);

    // Empty beats and every TKEEP pattern, random handshakes
    valid_percent = 60;
    ready_percent = 70;
    for (int beat = 0; beat < 300; beat++) begin
      if (beat % 7 == 3)
        push_beat(56'h0, 56'h0, 56'h0, 56'h0, 4'b0000, $urandom_range(1));
      else
        push_mixed(pool, 1, 25, 30);
    end
    push_end();
    wait_drain(40000);

  endtask

  // ==========================================================================
  // resets
  // ==========================================================================

  bit        traffic_on = 1'b0;
  bit [55:0] traffic_pool [$];

  // Keeps the input busy while a test resets the unit around it
  task automatic traffic();
    while (traffic_on) begin
      if (beats.size() < 8)
        push_mixed(traffic_pool, 4, 20, 30);
      @(posedge core_clk);
    end
    push_end();
  endtask

  task automatic start_traffic(int valid, int ready);
    valid_percent = valid;
    ready_percent = ready;
    traffic_on    = 1'b1;
    fork
      traffic();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    @(posedge core_clk);
    @(posedge core_clk);
  endtask

  // After a core reset the unit must come back within the sweep and the resend
  task automatic expect_back(string what);
    while (!(core_rst_n && s_axis_tready)) begin
      @(posedge core_clk);
      if (cycle - core_release_cycle > READY_AFTER_RESET_LIMIT)
        timed_out($sformatf("%s: s_axis_tready not back %0d cycles after release", what, READY_AFTER_RESET_LIMIT));
    end
    if (cycle - core_release_cycle < SWEEP_CYCLES)
      fail($sformatf("%s: s_axis_tready back %0d cycles after release, inside the sweep", what,
                     cycle - core_release_cycle));
    $display("%s: s_axis_tready back %0d cycles after release", what, cycle - core_release_cycle);
  endtask

  // Core reset in each cycle of a ring-to-core transfer
  task automatic resets_in_transfers();
    bit [55:0] keys [$];
    int        offset;
    bit        enabled;
    bit [RING_BITS-1:0] seen;

    valid_percent = 100;
    ready_percent = 100;

    for (offset = 0; offset < 56; offset++) begin
      // Alternate between an enabled unit and one with every enable off
      enabled         = offset[0];
      top_enable      = enabled;
      slice_enable    = enabled ? 8'hFF : 8'h00;
      slice_threshold = enabled ? 0 : 5;
      slice_aging     = enabled ? DEFAULT_AGING : 3;
      ring_shift(ring_image(1'b0, 1'b0), seen);
      @(negedge cfg_clk);
      cfg_update = 1'b1;
      @(posedge cfg_clk);
      fork
        begin
          @(negedge cfg_clk);
          cfg_update = 1'b0;
        end
      join_none
      cycles(offset);
      core_reset(CORE_RESET_MIN_CYCLES, 0.3);

      if (enabled) begin
        expect_back($sformatf("reset %0d cycles into a transfer", offset));
        keys = {};
        for (int s = 0; s < SLICES; s++)
          keys.push_back(key_of_slice(s));
        push_keys(keys, 1'b1);
        wait_drain(4000);
      end else begin
        for (int i = 0; i < READY_AFTER_RESET_LIMIT + 200; i++) begin
          @(posedge core_clk);
          if (s_axis_tready) begin
            fail($sformatf("reset %0d cycles into a transfer: input enabled, but the last update disabled it", offset));
            break;
          end
        end
      end
      if (offset % 8 == 7)
        ring_wait_idle(4, "after a reset inside a transfer");
    end
  endtask

  // ==========================================================================
  // Top busy across a core reset
  // ==========================================================================

  // The top's busy falls on core edge 5 + 261 after the release, where
  // s_axis_tready first rises. A capture loads the fall at the 4th cfg_clk
  // edge after it, or the 5th at worst.
  localparam int BUSY_FALL_EDGE   = 5 + 261;
  localparam int BUSY_LOAD_EDGES  = 4;
  localparam int BUSY_LOAD_WORST  = 5;
  localparam int BUSY_READ_LIMIT  = 3;

  bit     busy_watch          = 1'b0;
  bit     ready_risen         = 1'b0;
  longint ready_rise_cycle    = 0;
  int     edges_after_ready   = 0;
  bit     capture_ready_risen = 1'b0;
  int     capture_ready_edges = 0;
  real    capture_ns          = 0.0;
  real    last_cfg_edge_ns    = 0.0;
  real    ready_gap_ns        = 0.0;
  real    busy_release_ns     = 0.0;
  int     busy_before_ready   = 0;
  bit     first_busy          = 1'b0;

  always @(posedge s_axis_tready)
    if (busy_watch && !ready_risen) begin
      ready_risen      = 1'b1;
      ready_rise_cycle = cycle;
      ready_gap_ns     = $realtime - last_cfg_edge_ns;
    end

  always @(posedge cfg_clk) begin
    last_cfg_edge_ns = $realtime;
    if (ready_risen)
      edges_after_ready++;
    if (cfg_capture) begin
      capture_ready_risen = ready_risen;
      capture_ready_edges = edges_after_ready;
      capture_ns          = $realtime;
    end
  end

  // Judge the top's busy bit of the last capture against the input's opening
  function automatic void check_top_busy(string what);
    bit  busy       = status_image[128];
    real floor_ns   = (BUSY_FALL_EDGE - 1) * period_ns + (BUSY_LOAD_EDGES - 1) * cfg_period_ns;
    real elapsed_ns = capture_ns - busy_release_ns;

    if (!busy && !capture_ready_risen)
      fail($sformatf("%s: top busy reads 0 before s_axis_tready rose", what));
    else if (!busy && capture_ready_edges < BUSY_LOAD_EDGES)
      fail($sformatf("%s: top busy reads 0 at cfg_clk edge %0d after s_axis_tready rose, expected from edge %0d",
                     what, capture_ready_edges, BUSY_LOAD_EDGES));
    if (!busy && elapsed_ns < floor_ns)
      fail($sformatf("%s: top busy reads 0 %0.1f ns after the release, before the sweep's end is loaded at %0.1f ns",
                     what, elapsed_ns, floor_ns));
    if (busy && capture_ready_risen && capture_ready_edges >= BUSY_LOAD_WORST)
      fail($sformatf("%s: top busy still reads 1 at cfg_clk edge %0d after s_axis_tready rose", what,
                     capture_ready_edges));
  endfunction

  // Called at the release of a core reset
  function automatic void watch_busy(string what);
    busy_release_ns   = $realtime;
    ready_risen       = 1'b0;
    edges_after_ready = 0;
    busy_watch        = 1'b1;
    if (s_axis_tready)
      fail($sformatf("%s: s_axis_tready high at the release", what));
  endfunction

  // Read the status until the top's busy falls, judging every capture
  task automatic read_until_idle(string what);
    int reads;
    int first_edges;

    for (reads = 0; reads < BUSY_READ_LIMIT; reads++) begin
      ring_read_status();
      check_top_busy(what);
      if (reads == 0) begin
        first_busy  = status_image[128];
        first_edges = capture_ready_risen ? capture_ready_edges : -1;
      end
      if (status_image[128] && !capture_ready_risen)
        busy_before_ready++;
      if (!status_image[128])
        break;
    end
    busy_watch = 1'b0;

    if (!ready_risen)
      fail($sformatf("%s: s_axis_tready never rose", what));
    else if (ready_rise_cycle - core_release_cycle < BUSY_FALL_EDGE ||
             ready_rise_cycle - core_release_cycle > BUSY_FALL_EDGE + 1)
      fail($sformatf("%s: s_axis_tready rose at core edge %0d after the release, expected %0d or %0d", what,
                     ready_rise_cycle - core_release_cycle, BUSY_FALL_EDGE, BUSY_FALL_EDGE + 1));
    if (status_image[128])
      fail($sformatf("%s: top busy still 1 after %0d reads", what, BUSY_READ_LIMIT));
    else
      $display("%s: s_axis_tready at core edge %0d, first read busy %0d at cfg_clk edge %0d after it, busy 0 at read %0d",
               what, ready_rise_cycle - core_release_cycle, first_busy, first_edges, reads + 1);
  endtask

  // Start a minimum core reset so that the last cfg_clk edge before
  // s_axis_tready rises falls the given fraction of a core cycle before it
  task automatic core_reset_placed(real fraction);
    real cfg_edge_ns;
    real rise_ns;
    real gap_ns;
    int  waited = 0;

    @(posedge cfg_clk);
    cfg_edge_ns = $realtime;
    do begin
      @(posedge core_clk);
      rise_ns = $realtime + (1 + CORE_RESET_MIN_CYCLES + BUSY_FALL_EDGE) * period_ns;
      gap_ns  = rise_ns - cfg_edge_ns;
      gap_ns  = gap_ns - $floor(gap_ns / cfg_period_ns) * cfg_period_ns;
      if (++waited > 2000)
        timed_out($sformatf("no core edge places a cfg_clk edge %0.1f core cycles before s_axis_tready", fraction));
    end while (gap_ns < (fraction - 0.1) * period_ns || gap_ns > (fraction + 0.1) * period_ns);
    core_reset(CORE_RESET_MIN_CYCLES, 0.5);
  endtask

  task automatic busy_after_reset();
    int    capture_edges [13] = '{12, 16, 20, 24, 28, 30, 31, 32, 33, 34, 35, 36, 37};
    real   fractions [2]      = '{0.3, 0.7};
    string what;

    top_enable = 1'b1;
    configure(0, DEFAULT_AGING, 1'b0);
    busy_before_ready = 0;

    // One core reset per capture edge. The early captures follow the resend
    // and fall inside the sweep, the later ones step across the fall.
    foreach (capture_edges[i]) begin
      what = $sformatf("top busy, capture at cfg_clk edge %0d after a core reset", capture_edges[i]);
      core_reset(CORE_RESET_MIN_CYCLES, 0.1 + 0.2 * (i % 5));
      watch_busy(what);
      repeat (capture_edges[i] - 1) @(posedge cfg_clk);
      read_until_idle(what);
    end

    // Without a capture inside the sweep the checks above prove nothing
    if (busy_before_ready == 0)
      fail("top busy: no capture fell between a core reset and the rise of s_axis_tready");

    // A busy that falls one core cycle early is seen only when a cfg_clk edge
    // falls in that cycle. The reset is placed so that one does, and the
    // capture at the 3rd edge after s_axis_tready rises must then read 1.
    foreach (fractions[i]) begin
      what = $sformatf("top busy, cfg_clk edge %0.1f core cycles before s_axis_tready", fractions[i]);
      core_reset_placed(fractions[i]);
      watch_busy(what);
      wait (ready_risen);
      if (ready_gap_ns <= 0.0 || ready_gap_ns >= period_ns)
        fail($sformatf("%s: placement missed, last cfg_clk edge %0.3f ns before s_axis_tready", what, ready_gap_ns));
      repeat (BUSY_LOAD_EDGES - 2) @(posedge cfg_clk);
      read_until_idle(what);
    end

    // A busy that falls one core cycle late is seen when the first cfg_clk
    // edge after s_axis_tready rises falls in that cycle. The simulation has
    // no late-resolving synchronizer stage, and the edge lies 0.3 or 0.7 core
    // cycles after the fall, so the capture at the 4th edge must read 0.
    foreach (fractions[i]) begin
      what = $sformatf("top busy, cfg_clk edge %0.1f core cycles after s_axis_tready", fractions[i]);
      core_reset_placed(cfg_period_ns / period_ns - fractions[i]);
      watch_busy(what);
      wait (ready_risen);
      if (cfg_period_ns - ready_gap_ns <= 0.0 || cfg_period_ns - ready_gap_ns >= period_ns)
        fail($sformatf("%s: placement missed, first cfg_clk edge %0.3f ns after s_axis_tready", what,
                       cfg_period_ns - ready_gap_ns));
      repeat (BUSY_LOAD_EDGES - 1) @(posedge cfg_clk);
      read_until_idle(what);
      if (first_busy)
        fail($sformatf("%s: top busy reads 1 at cfg_clk edge %0d after s_axis_tready rose", what, BUSY_LOAD_EDGES));
    end
  endtask

  task automatic test_resets();
    real phases [5] = '{0.05, 0.3, 0.5, 0.7, 0.95};
    int  kind;
    int  length;

    // A ring period 0.5% short of 10 ns moves the ring edges across the core cycle
    cfg_period_ns = 9.95;
    cfg_high_ps   = 4975;
    cfg_low_ps    = 4975;
    start_exact();
    traffic_pool = {};

    // Core reset alone in mid-traffic, minimum length, first access after it
    start_traffic(100, 90);
    cycles(400);
    core_reset(CORE_RESET_MIN_CYCLES, 0.37);
    valid_percent = 100;
    expect_back("core reset alone");
    cycles(400);
    stop_traffic();
    wait_drain(20000);

    // cfg reset alone in mid-traffic: the core keeps running and its settings
    start_traffic(90, 80);
    cycles(300);
    cfg_reset_first_access(CFG_RESET_MIN_CYCLES, 0.61);
    ring_after_cfg_reset();
    ring_read_status();
    cycles(300);
    stop_traffic();
    wait_drain(20000);
    configure(0, DEFAULT_AGING, 1'b0);

    // cfg reset in the middle of an update handshake
    slice_aging = 6;
    ring_write(1'b0, 1'b0);
    cfg_reset(CFG_RESET_MIN_CYCLES, 0.2);
    ring_after_cfg_reset();
    ring_wait_idle(4, "after a cfg reset inside an update");
    configure(0, DEFAULT_AGING, 1'b0);

    // Both resets together at minimum length, released in either order
    for (int order = 0; order < 2; order++) begin
      start_traffic(100, 100);
      cycles(200);
      fork
        core_reset(order == 0 ? CORE_RESET_MIN_CYCLES : 60, 0.45);
        cfg_reset(CFG_RESET_MIN_CYCLES, 0.45);
      join
      ring_after_cfg_reset();
      expect_back("both resets");
      cycles(300);
      stop_traffic();
      wait_drain(20000);
    end
    clear_tables(0);

    // Core reset asserted at several phases of the cycle, at full rate
    foreach (phases[i]) begin
      start_traffic(100, 100);
      cycles(150 + 17 * i);
      core_reset(CORE_RESET_MIN_CYCLES, phases[i]);
      expect_back($sformatf("core reset at phase %0.2f", phases[i]));
      cycles(100);
      stop_traffic();
      wait_drain(20000);
    end

    // Resets from random states
    for (int trial = 0; trial < 6; trial++) begin
      start_traffic($urandom_range(50, 100), $urandom_range(20, 100));
      cycles($urandom_range(50, 1200));
      kind = $urandom_range(2);
      case (kind)
        0: begin
          length = $urandom_range(CORE_RESET_MIN_CYCLES, 3 * CORE_RESET_MIN_CYCLES);
          core_reset(length, real'($urandom_range(99)) / 100.0);
        end
        1: begin
          length = $urandom_range(CFG_RESET_MIN_CYCLES, 2 * CFG_RESET_MIN_CYCLES);
          cfg_reset(length, real'($urandom_range(99)) / 100.0);
          ring_after_cfg_reset();
        end
        default: begin
          fork
            core_reset($urandom_range(CORE_RESET_MIN_CYCLES, 40), real'($urandom_range(99)) / 100.0);
            cfg_reset($urandom_range(CFG_RESET_MIN_CYCLES, 8), real'($urandom_range(99)) / 100.0);
          join
          ring_after_cfg_reset();
        end
      endcase
      $display("random reset %0d: kind %0d at cycle %0d", trial, kind, cycle);
      if (kind != 1)
        expect_back("reset from a random state");
      cycles(200);
      stop_traffic();
      wait_drain(20000);
      ring_wait_idle(4, "after a reset from a random state");
    end

    resets_in_transfers();
    busy_after_reset();
  endtask

  // ==========================================================================
  // ring: configuration, status, commands
  // ==========================================================================

  task automatic test_ring();
    bit [RING_BITS-1:0] first, second, seen;
    bit [55:0] keys [$];
    bit [55:0] held_keys [$];
    bit [55:0] disabled_keys [$];
    bit [55:0] key;
    int        new_count;
    int        waited;

    start_exact();
    valid_percent = 100;
    ready_percent = 100;

    // Status after start-up
    ring_read_status();
    if (status_busy_any())
      fail($sformatf("status busy after start-up: %h", status_image));
    for (int s = 0; s < SLICES; s++)
      if (slice_done(s) || slice_fail(s) != 0)
        fail($sformatf("slice %0d shows BIST done %b fail %b with no BIST run", s, slice_done(s), slice_fail(s)));

    // The ring is 136 bits: what goes in comes out one ring later
    first  = {$urandom, $urandom, $urandom, $urandom, 8'($urandom)};
    second = {$urandom, $urandom, $urandom, $urandom, 8'($urandom)};
    ring_shift(first, seen);
    ring_shift(second, seen);
    if (seen != first)
      fail($sformatf("ring passed %h, expected %h", seen, first));
    ring_shift(ring_image(1'b0, 1'b0), seen);
    if (seen != second)
      fail($sformatf("ring passed %h, expected %h", seen, second));

    // Busy shows from the first cycle after an update
    ring_pulse_update();
    ring_read_status();
    if (!status_busy_all())
      fail($sformatf("not every segment busy just after an update: %h", status_image));
    ring_wait_idle(4, "after an update");

    // Keys held before a clear leave as new after it
    for (int i = 0; i < 24; i++)
      held_keys.push_back(lone_key());
    push_keys(held_keys, 1'b1);
    wait_drain(4000);
    clear_tables(0);
    new_count = u_scoreboard.results_new;
    push_keys(held_keys, 1'b1);
    wait_drain(4000);
    if (u_scoreboard.results_new - new_count != held_keys.size())
      fail($sformatf("%0d of %0d keys left as new after a clear", u_scoreboard.results_new - new_count,
                     held_keys.size()));

    // Clear is one-shot: the next update keeps the tables
    slice_aging = 5;
    configure(0, 5, 1'b0);
    new_count = u_scoreboard.results_new;
    push_keys(held_keys, 1'b1);
    wait_drain(4000);
    if (u_scoreboard.results_new != new_count)
      fail("keys left again after an update without a clear");

    // Threshold change and updates during traffic
    traffic_pool = {};
    start_traffic(90, 80);
    cycles(200);
    configure(3, 7, 1'b0);
    cycles(300);
    configure(6, 2, 1'b0);
    cycles(300);
    stop_traffic();
    wait_drain(20000);
    clear_tables(0);

    // Clear during traffic of lone keys. The image is shifted in first, so
    // that the update falls while keys are in flight.
    ring_shift(ring_image(1'b1, 1'b0), seen);
    valid_percent = 80;
    for (int i = 0; i < 400; i++)
      push_one(lone_key(), i % 16 == 15);
    cycles(100);
    u_scoreboard.clear_state();
    ring_pulse_update();
    wait_drain(20000);
    ring_wait_idle(4, "clear during traffic");
    new_count = u_scoreboard.results_new;
    push_keys(held_keys, 1'b1);
    wait_drain(4000);
    if (u_scoreboard.results_new - new_count != held_keys.size())
      fail($sformatf("%0d of %0d keys left as new after a clear during traffic", u_scoreboard.results_new - new_count,
                     held_keys.size()));

    // Slice enable: a disabled slice holds its keys until enabled again
    slice_enable = 8'hFF & ~8'h04;
    configure(0, slice_aging, 1'b0);
    keys = {};
    disabled_keys = {};
    for (int s = 0; s < SLICES; s++) begin
      key = key_of_slice(s);
      keys.push_back(key);
      if (s == 2)
        disabled_keys.push_back(key);
    end
    push_keys(keys, 1'b0);
    wait_sent(200);
    cycles(200);
    foreach (keys[i])
      if (u_scoreboard.left_in_open_batch(keys[i]) == (i == 2))
        fail($sformatf("slice %0d key %014h %s while slice 2 was disabled", i, keys[i],
                       (i == 2) ? "left" : "did not leave"));
    slice_enable = 8'hFF;
    configure(0, slice_aging, 1'b0);
    push_end();
    wait_drain(4000);

    // Slice enable across a core reset. The core's copy returns to the
    // defaults, and the resend must disable slices 0 and 6 again before the
    // input opens.
    slice_enable = 8'hFF & ~8'h41;
    configure(0, slice_aging, 1'b0);
    core_reset(CORE_RESET_MIN_CYCLES, 0.5);
    expect_back("core reset with slices 0 and 6 disabled");
    keys = {};
    for (int s = 0; s < SLICES; s++)
      keys.push_back(key_of_slice(s));
    push_keys(keys, 1'b0);
    wait_sent(200);
    cycles(200);
    foreach (keys[i])
      if (u_scoreboard.left_in_open_batch(keys[i]) == (i == 0 || i == 6))
        fail($sformatf("slice %0d key %014h %s after a core reset with slices 0 and 6 disabled", i, keys[i],
                       (i == 0 || i == 6) ? "left" : "did not leave"));
    slice_enable = 8'hFF;
    configure(0, slice_aging, 1'b0);
    push_end();
    wait_drain(4000);

    // Top enable: input closed until enabled, also across a core reset
    top_enable = 1'b0;
    configure(0, slice_aging, 1'b0);
    cycles(8);
    if (s_axis_tready)
      fail("s_axis_tready high with the top disabled");
    // Status bits reach the ring through synchronizers, so the capture waits
    // out their three edges and still falls well inside the sweep
    core_reset(CORE_RESET_MIN_CYCLES, 0.5);
    repeat (4) @(posedge cfg_clk);
    ring_read_status();
    if (!status_busy_all())
      fail($sformatf("not every segment busy during the sweep after a core reset: %h", status_image));
    for (waited = 0; waited < READY_AFTER_RESET_LIMIT + 300; waited++) begin
      @(posedge core_clk);
      if (s_axis_tready) begin
        fail("s_axis_tready rose after a core reset although the ring had disabled the input");
        break;
      end
    end
    top_enable = 1'b1;
    configure(0, slice_aging, 1'b0);
    wait_ready(2000, "s_axis_tready after enabling the top");
    push_keys(held_keys, 1'b1);
    wait_drain(4000);

    // An update while a transfer is in flight is held and sent after it. The
    // second update takes the captured status, whose busy bits enable the top
    // and the slices, while the first update disables the top.
    top_enable = 1'b0;
    ring_shift(ring_image(1'b0, 1'b0), seen);
    @(negedge cfg_clk);
    cfg_update = 1'b1;
    @(negedge cfg_clk);
    cfg_update  = 1'b0;
    cfg_capture = 1'b1;
    @(negedge cfg_clk);
    cfg_capture = 1'b0;
    cfg_update  = 1'b1;
    @(negedge cfg_clk);
    cfg_update = 1'b0;
    top_enable      = 1'b1;
    slice_threshold = 0;
    slice_aging     = 0;
    ring_wait_idle(6, "held update");
    cycles(4);
    if (!s_axis_tready)
      fail("s_axis_tready low after a held update that enabled the top");
    keys = {};
    for (int i = 0; i < 16; i++)
      keys.push_back(lone_key());
    push_keys(keys, 1'b1);
    wait_drain(4000);
  endtask


  // ==========================================================================
  // bist: March C- through the ring, state lost, no rerun after reset
  // ==========================================================================

  // Two keys for every bucket: all of them fit only when every word is zero
  task automatic fill_every_bucket(string what);
    bit [55:0] keys [$];
    longint    new_before = u_scoreboard.results_new;
    longint    expected   = u_scoreboard.model_new;
    valid_percent = 100;
    ready_percent = 100;
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      keys.push_back(key_in(13'(bucket)));
      keys.push_back(key_in(13'(bucket)));
    end
    keys.shuffle();
    push_keys(keys, 1'b1);
    wait_drain(40000);
    expected = u_scoreboard.model_new - expected;
    if (u_scoreboard.results_new - new_before != expected)
      fail($sformatf("%s: %0d keys left as new, %0d expected", what, u_scoreboard.results_new - new_before, expected));
    $display("%s: %0d of %0d keys for every bucket left as new", what, u_scoreboard.results_new - new_before,
             keys.size());
  endtask

  task automatic bist_fault_check(string what, int fault_slice, bit [3:0] fault_banks);
    ring_wait_idle(12, what);
    for (int s = 0; s < SLICES; s++) begin
      if (!slice_done(s))
        fail($sformatf("%s: slice %0d BIST not done", what, s));
      if (slice_fail(s) != ((s == fault_slice) ? fault_banks : 4'b0))
        fail($sformatf("%s: slice %0d BIST fail bits %b, expected %b", what, s, slice_fail(s),
                       (s == fault_slice) ? fault_banks : 4'b0));
    end
  endtask

  task automatic bist_check(string what);
    bist_fault_check(what, -1, 4'b0);
  endtask

  // Slice 7's busy bit is ring bit 0, which cfg_so shows right after a
  // capture, so a capture on every cfg_clk edge reads it every ring cycle.
  // Returns the core cycle of the first capture that reads busy = 0.
  task automatic capture_until_idle(int limit, string what, output longint idle_cycle);
    bit busy = 1'b1;
    @(negedge cfg_clk);
    cfg_capture = 1'b1;
    for (int edges = 0; busy && edges < limit; edges++) begin
      @(negedge cfg_clk);
      busy = cfg_so;
    end
    cfg_capture = 1'b0;
    idle_cycle  = capture_cycle;
    if (busy) begin
      fail($sformatf("%s: slice 7 still busy after %0d captures", what, limit));
      finish_run();
    end
  endtask

  // A second BIST start that the core takes while BIST runs is dropped, so
  // slice 7 is busy for one BIST and one sweep. One that the core takes in
  // the sweep after BIST runs BIST once more. An update leaves the shift
  // registers as they are, so a bare update sends the start again.
  task automatic bist_start_repeated();
    bit [RING_BITS-1:0] image;
    bit [RING_BITS-1:0] seen;
    longint first_update;
    longint idle_cycle;
    int     floor_cycles;
    int     limit_cycles;

    image = ring_image(1'b0, 1'b0);
    image[13] = 1'b1;

    // The word is taken within 3 ring cycles of its update edge, an empty
    // pipeline drains well within the miss latency, and busy falling is
    // loaded by a capture at the fifth ring edge at worst
    floor_cycles = BIST_BUSY_CYCLES + SWEEP_CYCLES;
    limit_cycles = BIST_BUSY_CYCLES + SWEEP_CYCLES + LATENCY_LIMIT + int'($ceil(8.0 * cfg_period_ns / period_ns)) + 1;

    ring_shift(image, seen);
    ring_pulse_update();
    first_update = update_cycle;
    while (cycle < first_update + 1200)
      @(posedge core_clk);
    ring_pulse_update();
    $display("BIST start again %0d cycles after the first, while BIST runs", update_cycle - first_update);
    capture_until_idle(1000, "BIST start during BIST", idle_cycle);
    $display("BIST start during BIST: slice 7 busy 0 at the capture %0d cycles after the first update, expected %0d to %0d",
             idle_cycle - first_update, floor_cycles, limit_cycles);
    if (idle_cycle - first_update < floor_cycles)
      fail($sformatf("BIST start during BIST: slice 7 idle %0d cycles after the first update, under one BIST and sweep",
                     idle_cycle - first_update));
    if (idle_cycle - first_update > limit_cycles)
      fail($sformatf("BIST start during BIST: slice 7 idle %0d cycles after the first update, over %0d, so BIST ran again",
                     idle_cycle - first_update, limit_cycles));
    ring_read_status();
    if (status_busy_any())
      fail($sformatf("BIST start during BIST: a segment is busy after slice 7 went idle: %h", status_image));
    for (int s = 0; s < SLICES; s++)
      if (slice_done(s) != (s == 7) || slice_fail(s) != 4'b0)
        fail($sformatf("BIST start during BIST: slice %0d done %b fail %b", s, slice_done(s), slice_fail(s)));

    // The sweep after BIST starts about BIST_BUSY_CYCLES after the word is
    // taken, so an update this far after the first lands mid-sweep
    ring_shift(image, seen);
    ring_pulse_update();
    first_update = update_cycle;
    while (cycle < first_update + BIST_BUSY_CYCLES + SWEEP_CYCLES / 2)
      @(posedge core_clk);
    ring_pulse_update();
    $display("BIST start again %0d cycles after the first, during the sweep", update_cycle - first_update);
    capture_until_idle(1000, "BIST start during the sweep", idle_cycle);
    $display("BIST start during the sweep: slice 7 busy 0 at the capture %0d cycles after the second update",
             idle_cycle - update_cycle);
    if (idle_cycle - update_cycle < floor_cycles)
      fail($sformatf("BIST start during the sweep: slice 7 idle %0d cycles after the second update, so BIST did not run again",
                     idle_cycle - update_cycle));
    ring_read_status();
    if (!slice_done(7) || slice_fail(7) != 4'b0)
      fail($sformatf("BIST start during the sweep: slice 7 done %b fail %b", slice_done(7), slice_fail(7)));
  endtask

  // A core reset in the last March element, where every cycle reads, must
  // leave done and fail clear, and no read in flight may be compared after
  // the release. The bench's SRAM model inverts its read data on every
  // disabled cycle, so of two resets one cycle apart in length, one leaves a
  // nonzero word on the read port at the release.
  task automatic bist_core_reset(bit [55:0] keys [$]);
    int     lengths [2] = '{CORE_RESET_MIN_CYCLES, CORE_RESET_MIN_CYCLES + 1};
    int     new_count;
    longint reset_cycle;
    string  what;

    foreach (lengths[i]) begin
      what = $sformatf("core reset of %0d cycles in the last BIST element", lengths[i]);
      ring_write(1'b0, 1'b1);

      // Reset in the middle of the element. Edge 1 follows the update by at
      // most 3 ring cycles and the drain of an empty pipeline, far less than
      // half the element.
      reset_cycle = update_cycle + BIST_CYCLES - BIST_UP_R0_CYCLES / 2;
      while (cycle < reset_cycle)
        @(posedge core_clk);
      core_reset(lengths[i], 0.5);
      $display("%s: released %0d cycles after the BIST update", what, core_release_cycle - update_cycle);
      expect_back(what);

      // Status once the top's busy fall is loaded
      repeat (BUSY_LOAD_WORST - 1) @(posedge cfg_clk);
      ring_wait_idle(4, what);
      for (int s = 0; s < SLICES; s++)
        if (slice_done(s) || slice_fail(s) != 4'b0)
          fail($sformatf("%s: slice %0d BIST done %b fail %b, expected done 0 fail 0000", what, s, slice_done(s),
                         slice_fail(s)));
    end

    // Unit back
    new_count = u_scoreboard.results_new;
    push_keys(keys, 1'b1);
    wait_drain(4000);
    if (u_scoreboard.results_new - new_count != keys.size())
      fail($sformatf("%0d of %0d keys left as new after a core reset during BIST", u_scoreboard.results_new - new_count,
                     keys.size()));
  endtask

  task automatic test_bist();
    bit [RING_BITS-1:0] seen;
    bit [55:0] keys [$];
    bit [55:0] probes [$];
    int        new_count;
    longint    started;
    longint    left;

    start_unit();
    bist_start_repeated();
    configure(0, DEFAULT_AGING, 1'b0);
    valid_percent = 100;
    ready_percent = 100;
    for (int i = 0; i < 64; i++)
      keys.push_back(lone_key());
    push_keys(keys, 1'b1);
    wait_drain(4000);

    // BIST on every slice with the unit idle
    u_scoreboard.clear_state();
    started = cycle;
    ring_write(1'b0, 1'b1);
    ring_read_status();
    if (!status_busy_all())
      fail($sformatf("not every segment busy after BIST start: %h", status_image));

    // A key of each slice offered during BIST waits for March C- and the sweep
    for (int s = 0; s < SLICES; s++)
      probes.push_back(lone_key_of_slice(s));
    push_keys(probes, 1'b1);
    bist_check("BIST from idle");
    $display("BIST from idle: status clear %0d cycles after the start", cycle - started);
    if (cycle - started < BIST_CYCLES)
      fail($sformatf("BIST finished after %0d cycles, under the %0d of March C-", cycle - started, BIST_CYCLES));
    wait_drain(4000);
    foreach (probes[s]) begin
      left = u_scoreboard.key_left_cycle(probes[s]);
      $display("BIST from idle: slice %0d key left %0d cycles after the update", s, left - update_cycle);
      if (left < 0)
        fail($sformatf("slice %0d key offered during BIST did not leave", s));
      else if (left - update_cycle < BIST_HOLD_CYCLES)
        fail($sformatf("slice %0d key offered during BIST left %0d cycles after the update, under the %0d of March C- and the sweep",
                       s, left - update_cycle, BIST_HOLD_CYCLES));
    end

    // A core reset alone after BIST. The start bit left each segment with the
    // acknowledge of its transfer, so the resend must not start BIST again.
    core_reset(CORE_RESET_MIN_CYCLES, 0.5);
    expect_back("core reset after BIST, ring not reset");
    cycles(BIST_HOLD_CYCLES);
    ring_wait_idle(4, "core reset after BIST, ring not reset");
    for (int s = 0; s < SLICES; s++)
      if (slice_done(s))
        fail($sformatf("slice %0d shows BIST done %0d cycles after a core reset alone that followed a BIST", s,
                       cycle - core_release_cycle));
    new_count = u_scoreboard.results_new;
    push_keys(keys, 1'b1);
    wait_drain(4000);
    if (u_scoreboard.results_new - new_count != keys.size())
      fail($sformatf("%0d of %0d keys left as new after BIST", u_scoreboard.results_new - new_count, keys.size()));
    fill_every_bucket("after BIST from idle");
    clear_tables(0);

    // BIST and clear in one update during traffic of lone keys: BIST runs
    ring_shift(ring_image(1'b1, 1'b1), seen);
    valid_percent = 90;
    for (int i = 0; i < 300; i++)
      push_one(lone_key(), i % 10 == 9);
    cycles(60);
    u_scoreboard.clear_state();
    ring_pulse_update();
    repeat (6) @(posedge cfg_clk);
    ring_read_status();
    for (int s = 0; s < SLICES; s++)
      if (slice_done(s))
        fail($sformatf("slice %0d shows BIST done just after a new BIST start", s));
    bist_check("BIST during traffic");
    wait_drain(20000);
    new_count = u_scoreboard.results_new;
    push_keys(keys, 1'b1);
    wait_drain(4000);
    if (u_scoreboard.results_new - new_count != keys.size())
      fail($sformatf("%0d of %0d keys left as new after BIST during traffic", u_scoreboard.results_new - new_count,
                     keys.size()));

    // A ring reset keeps the result, the core reset clears it
    cfg_reset(CFG_RESET_MIN_CYCLES, 0.3);
    ring_after_cfg_reset();
    ring_read_status();
    for (int s = 0; s < SLICES; s++)
      if (!slice_done(s))
        fail($sformatf("slice %0d lost BIST done across a ring reset", s));

    // A core reset after a finished BIST must not start it again
    core_reset(CORE_RESET_MIN_CYCLES, 0.5);
    expect_back("core reset after BIST");
    ring_wait_idle(4, "core reset after BIST");
    for (int s = 0; s < SLICES; s++)
      if (slice_done(s))
        fail($sformatf("slice %0d still shows BIST done after a core reset", s));
    configure(0, DEFAULT_AGING, 1'b0);
    push_keys(keys, 1'b1);
    wait_drain(4000);
    bist_core_reset(keys);

    // A read fault in one word of one bank sets that bank's fail bit alone
    ddu_tb_ram_fault::slice     = 5;
    ddu_tb_ram_fault::bank      = 2;
    ddu_tb_ram_fault::row       = 77;
    ddu_tb_ram_fault::bit_index = 100;
    ddu_tb_ram_fault::value     = 1'b1;
    ddu_tb_ram_fault::active    = 1'b1;
    ddu_tb_ram_fault::changes++;
    u_scoreboard.clear_state();
    ring_write(1'b0, 1'b1);
    bist_fault_check("BIST with a stuck bit in slice 5 bank 2", 5, 4'b0100);

    // The next BIST starts with the fail bits clear
    ddu_tb_ram_fault::active = 1'b0;
    ddu_tb_ram_fault::changes++;
    ring_write(1'b0, 1'b1);
    bist_check("BIST after the fault is removed");
    fill_every_bucket("after BIST with the fault removed");

    shift_check();
    push_keys(keys, 1'b1);
    wait_drain(4000);
  endtask

  // No bank is enabled in shift mode, also while the clear sweep of a core
  // reset released during the shift runs. That sweep leaves the banks as
  // they were, and the cfg_clk chains shift too and leave every ring segment
  // scrambled, so a ring reset, a core reset and a configuration write follow
  // in functional mode.
  task automatic shift_check();
    int       threshold = slice_threshold;
    int       aging     = slice_aging;
    bit [7:0] enables   = slice_enable;
    bit       top_input = top_enable;

    wait_drain(4000);
    ready_hold_low = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cycles(CORE_RESET_MIN_CYCLES);
    @(negedge core_clk);
    scan_en   = 1'b1;
    test_mode = 1'b1;
    ddu_tb_ram_watch::shift_accesses = 0;
    ddu_tb_ram_watch::shift_mode     = 1'b1;
    cycles(8);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cycles(SWEEP_CYCLES / 2);
    @(negedge core_clk);
    ddu_tb_ram_watch::shift_mode = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    $display("shift mode: %0d bank accesses", ddu_tb_ram_watch::shift_accesses);
    if (ddu_tb_ram_watch::shift_accesses != 0)
      fail($sformatf("%0d bank accesses with scan_en and test_mode high", ddu_tb_ram_watch::shift_accesses));

    // Ring first, so the resend after the core reset carries the defaults
    cfg_reset(CFG_RESET_MIN_CYCLES, 0.5);
    ring_after_cfg_reset();
    core_reset(CORE_RESET_MIN_CYCLES, 0.5);
    ready_hold_low = 1'b0;
    expect_back("core reset after scan shift");
    ring_wait_idle(4, "core reset after scan shift");

    // Restore the configuration
    slice_enable = enables;
    top_enable   = top_input;
    configure(threshold, aging, 1'b0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string threshold_text = "";
    string threshold_note = "";
    bit    threshold_given;
    bit    threshold_valid;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_high_ps = int'(period_ns * 500.0);
      core_low_ps  = int'(period_ns * 1000.0) - core_high_ps;
    end

    // Threshold plusarg
    threshold_given = $test$plusargs("threshold");
    if (threshold_given) begin
      void'($value$plusargs("threshold=%s", threshold_text));
      threshold_valid = threshold_text.len() >= 1 && threshold_text.len() <= 3;
      foreach (threshold_text[i])
        if (threshold_text[i] < "0" || threshold_text[i] > "9")
          threshold_valid = 1'b0;
      if (!threshold_valid || threshold_text.atoi() > 127) begin
        fail($sformatf("+threshold needs a value from 0 to 127, got '%s'", threshold_text));
        finish_run();

        // $finish ends the run only after this time step, so stop here
        @(posedge core_clk);
      end else begin
        run_threshold    = threshold_text.atoi();
        window_threshold = run_threshold;
      end
    end

    case (test_name)
      "workload":  threshold_note = $sformatf(", threshold %0d", window_threshold);
      "sustained": threshold_note = $sformatf(", threshold %0d", run_threshold);
      "hot":       threshold_note = $sformatf(", threshold %0d (0 for the hot key without promotion)", run_threshold);
      default:     threshold_note = threshold_given ? ", +threshold not used by this test" : "";
    endcase

    for (int i = 0; i < 8192; i++)
      bucket_taken[i] = 1'b0;
    watchdog_ns = 400000;
    $display("test %s, seed %0d, core period %0.3f ns%s", test_name, seed, period_ns, threshold_note);

    case (test_name)
      "workload":  test_workload();
      "hot":       test_hot();
      "latency":   test_latency();
      "promotion": test_promotion();
      "batches":   test_batches();
      "resets":    test_resets();
      "ring":      test_ring();
      "bist":      test_bist();
      "sustained": test_sustained();
      default:     fail($sformatf("unknown test '%s'", test_name));
    endcase
    wait_drain(40000);
    finish_run();
  end

  // Watchdog
  initial begin
    #(1us);
    while ($realtime < watchdog_ns)
      #(1us);
    fail($sformatf("watchdog: run still going at %0t ns", $realtime));
    finish_run();
  end

endmodule
