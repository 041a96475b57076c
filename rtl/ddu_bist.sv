// ============================================================================
// ddu_bist.sv : March C- test of the four bank SRAMs
// ============================================================================

module ddu_bist (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  output logic                busy,
  output logic                done,
  output logic [3:0]          fail,

  output logic [3:0]          ram_enable,
  output logic [3:0]          ram_write,
  output logic [3:0][7:0]     ram_address,
  output logic [3:0][127:0]   ram_write_data,
  input  logic [3:0][127:0]   ram_read_data
);

  localparam int BANKS      = 4;
  localparam int GROUPS     = 8;
  localparam int GROUP_BITS = 16;

  // March elements in order
  localparam logic [2:0] ELEMENT_UP_W0    = 3'd0;
  localparam logic [2:0] ELEMENT_UP_R0_W1 = 3'd1;
  localparam logic [2:0] ELEMENT_UP_R1_W0 = 3'd2;
  localparam logic [2:0] ELEMENT_DN_R0_W1 = 3'd3;
  localparam logic [2:0] ELEMENT_DN_R1_W0 = 3'd4;
  localparam logic [2:0] ELEMENT_UP_R0    = 3'd5;

  logic                         running;
  logic [2:0]                   element;
  logic [7:0]                   index;
  logic                         second_op;

  logic                         op_write;
  logic                         op_down;
  logic                         op_last_of_address;
  logic                         op_last;
  logic                         read_value;
  logic                         write_value;

  logic                         issue_enable;
  logic                         issue_write;
  logic [7:0]                   issue_address;
  logic                         issue_value;
  logic                         issue_check;
  logic                         issue_expect;
  logic                         issue_last;

  logic                         data_check;
  logic                         data_expect;
  logic                         data_last;

  logic [BANKS-1:0][GROUPS-1:0] group_mismatch;
  logic                         compare_last;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // Operation decode
  always_comb begin
    op_write           = element == ELEMENT_UP_W0 || second_op;
    op_down            = element == ELEMENT_DN_R0_W1 || element == ELEMENT_DN_R1_W0;
    op_last_of_address = element == ELEMENT_UP_W0 || element == ELEMENT_UP_R0 || second_op;
    op_last            = element == ELEMENT_UP_R0 && index == 8'hff;
    read_value         = element == ELEMENT_UP_R1_W0 || element == ELEMENT_DN_R1_W0;
    write_value        = element == ELEMENT_UP_R0_W1 || element == ELEMENT_DN_R0_W1;
  end

  // Element, address and step
  // A start while the test runs is ignored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running   <= 1'b0;
      element   <= ELEMENT_UP_W0;
      index     <= 8'd0;
      second_op <= 1'b0;
    end else if (start && !busy) begin
      running   <= 1'b1;
      element   <= ELEMENT_UP_W0;
      index     <= 8'd0;
      second_op <= 1'b0;
    end else if (running) begin
      if (!op_last_of_address) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        index     <= index + 8'd1;
        if (index == 8'hff) begin
          element <= element + 3'd1;
        end
        if (op_last) begin
          running <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // SRAM operation
  // ==========================================================================

  // Down elements run the same count with the address inverted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_enable  <= 1'b0;
      issue_write   <= 1'b0;
      issue_address <= 8'd0;
      issue_value   <= 1'b0;
      issue_check   <= 1'b0;
      issue_expect  <= 1'b0;
      issue_last    <= 1'b0;
    end else begin
      issue_enable  <= running;
      issue_write   <= running && op_write;
      issue_address <= index ^ {8{op_down}};
      issue_value   <= write_value;
      issue_check   <= running && !op_write;
      issue_expect  <= read_value;
      issue_last    <= running && op_last;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_port
    assign ram_enable[bank]     = issue_enable;
    assign ram_write[bank]      = issue_write;
    assign ram_address[bank]    = issue_address;
    assign ram_write_data[bank] = {128{issue_value}};
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  // Read data cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_check  <= 1'b0;
      data_expect <= 1'b0;
      data_last   <= 1'b0;
    end else begin
      data_check  <= issue_check;
      data_expect <= issue_expect;
      data_last   <= issue_last;
    end
  end

  // Group mismatch
  // The 128-bit reduction is split over two cycles. Each bank's word is
  // reduced to eight group flags straight off the SRAM output, and the
  // flags are ORed into the fail bit in the next cycle.
  logic [BANKS-1:0][GROUPS-1:0] group_differs;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign group_differs[bank][group] =
        |(ram_read_data[bank][group*GROUP_BITS +: GROUP_BITS] ^ {GROUP_BITS{data_expect}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_mismatch <= '0;
      compare_last   <= 1'b0;
    end else begin
      group_mismatch <= group_differs & {(BANKS*GROUPS){data_check}};
      compare_last   <= data_last;
    end
  end

  // Result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 4'd0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail <= 4'd0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (|group_mismatch[bank]) begin
          fail[bank] <= 1'b1;
        end
      end
      if (compare_last) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
