// ============================================================================
// ddu_skid_buffer.sv : two-entry stage register with registered ready
// ============================================================================

module ddu_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             ready,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             head_load;
  logic [1:0]       occupancy_next;

  // Head register
  // The head feeds the next stage's logic directly. The spare entry only
  // catches the push that ready promised while the head was held.
  assign head_load = !head_valid || pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid  <= spare_valid || push;
        spare_valid <= spare_valid && push;
      end else if (push) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= spare_valid ? spare_data : push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (push && (spare_valid || !head_load)) begin
      spare_data <= push_data;
    end
  end

  // Ready
  assign occupancy_next = 2'(head_valid) + 2'(spare_valid) + 2'(push) - 2'(head_valid && pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= occupancy_next < 2'd2;
    end
  end

endmodule
