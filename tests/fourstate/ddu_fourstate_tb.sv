// ============================================================================
// ddu_fourstate_tb.sv : control outputs known after reset, in Icarus
// ============================================================================

`timescale 1ns/1ps

module ddu_fourstate_tb;

  logic         core_clk = 1'b0;
  logic         cfg_clk  = 1'b0;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata  = '0;
  logic [3:0]   s_axis_tkeep  = '0;
  logic         s_axis_tlast  = 1'b0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [255:0] m_axis_tdata;
  logic [3:0]   m_axis_tkeep;
  logic [3:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         cfg_si      = 1'b0;
  logic         cfg_so;
  logic         cfg_shift   = 1'b0;
  logic         cfg_capture = 1'b0;
  logic         cfg_update  = 1'b0;
  logic         scan_en     = 1'b0;
  logic         test_mode   = 1'b0;
  logic [26:0]  scan_in     = '0;
  logic [26:0]  scan_out;

  always #0.5555 core_clk = ~core_clk;
  always #5.0    cfg_clk  = ~cfg_clk;

  ddu_top dut (.*);

  // Control outputs after reset
  // Both resets are held for their minimum lengths of the specification, and
  // the check starts once the synchronizers and distribution stages have
  // passed the reset (eight core cycles).
  integer cycles  = 0;
  integer errors  = 0;
  integer keys    = 0;
  integer lasts   = 0;
  bit     checking = 1'b0;

  always @(posedge core_clk) begin
    cycles <= cycles + 1;
    if (checking) begin
      if (^{s_axis_tready, m_axis_tvalid, m_axis_tkeep, m_axis_tuser, m_axis_tlast, cfg_so, scan_out} === 1'bx) begin
        errors = errors + 1;
        if (errors < 10)
          $display("ERROR cycle %0d: unknown control output tready=%b tvalid=%b tkeep=%b tuser=%b tlast=%b cfg_so=%b scan_out=%b",
                   cycles, s_axis_tready, m_axis_tvalid, m_axis_tkeep, m_axis_tuser, m_axis_tlast, cfg_so, scan_out);
      end
      if (m_axis_tvalid && m_axis_tready) begin
        for (int lane = 0; lane < 4; lane++)
          if (m_axis_tkeep[lane])
            keys = keys + 1;
        if (m_axis_tlast)
          lasts = lasts + 1;
      end
    end
  end

  // Reset, then three batches of new keys
  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    repeat (8) @(posedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    repeat (8) @(posedge core_clk);
    checking = 1'b1;

    fork
      begin
        wait (s_axis_tready === 1'b1);
        for (int beat = 0; beat < 12; beat++) begin
          @(negedge core_clk);
          s_axis_tvalid = 1'b1;
          for (int lane = 0; lane < 4; lane++)
            s_axis_tdata[64*lane +: 64] = {8'h00, 24'(beat), 32'(lane * 7919 + 1)};
          s_axis_tkeep = 4'hf;
          s_axis_tlast = beat % 4 == 3;
          @(posedge core_clk);
          while (s_axis_tready !== 1'b1)
            @(posedge core_clk);
        end
        @(negedge core_clk);
        s_axis_tvalid = 1'b0;
        repeat (100) @(posedge core_clk);
      end
      begin
        repeat (2000) @(posedge core_clk);
        errors = errors + 1;
        $display("ERROR watchdog: input never opened or output never finished");
      end
    join_any

    if (keys != 48) begin
      errors = errors + 1;
      $display("ERROR %0d keys left, 48 expected", keys);
    end
    if (lasts != 3) begin
      errors = errors + 1;
      $display("ERROR %0d TLAST beats, 3 expected", lasts);
    end
    $display("fourstate: %0d cycles checked, %0d keys, %0d TLAST beats, %0d errors", cycles, keys, lasts, errors);
    if (errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
