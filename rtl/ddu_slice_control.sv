// ============================================================================
// ddu_slice_control.sv : clear sweep, drain, BIST start and input enable
// ============================================================================

module ddu_slice_control
  import ddu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 enable,
  input  logic                 clear_command,
  input  logic                 bist_command,
  input  logic                 pipeline_idle,
  input  logic                 bist_busy,
  input  logic                 bist_done,

  output logic                 accept,
  output logic                 sweep,
  output logic [ROW_WIDTH-1:0] sweep_row,
  output logic                 bist_start,
  output logic                 busy
);

  typedef enum logic [1:0] {
    STATE_SWEEP,
    STATE_RUN,
    STATE_DRAIN,
    STATE_BIST
  } state_t;

  state_t state;
  state_t state_next;
  logic   clear_pending;
  logic   clear_pending_next;
  logic   bist_pending;
  logic   bist_pending_next;
  logic   sweep_last;
  logic   bist_finished;

  assign sweep_last    = sweep_row == '1;
  assign bist_finished = !bist_start && !bist_busy && bist_done;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Commands wait until the pipeline is empty. A BIST start also stands for
  // a clear, since every BIST run ends with a sweep. A BIST start taken
  // while BIST runs is dropped, and one taken in the sweep after it runs
  // again.
  always_comb begin
    state_next         = state;
    clear_pending_next = clear_pending || clear_command;
    bist_pending_next  = bist_pending || (bist_command && state != STATE_BIST);
    case (state)
      STATE_SWEEP: begin
        if (sweep_last) begin
          state_next = STATE_RUN;
        end
      end
      STATE_RUN: begin
        if (clear_pending || bist_pending) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (pipeline_idle) begin
          clear_pending_next = clear_command;
          if (bist_pending) begin
            state_next        = STATE_BIST;
            bist_pending_next = bist_command;
          end else begin
            state_next = STATE_SWEEP;
          end
        end
      end
      default: begin
        if (bist_finished) begin
          state_next = STATE_SWEEP;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= STATE_SWEEP;
      clear_pending <= 1'b0;
      bist_pending  <= 1'b0;
      sweep_row     <= '0;
      bist_start    <= 1'b0;
      accept        <= 1'b0;
      busy          <= 1'b1;
    end else begin
      state         <= state_next;
      clear_pending <= clear_pending_next;
      bist_pending  <= bist_pending_next;
      if (state == STATE_SWEEP) begin
        sweep_row <= sweep_row + 1'b1;
      end
      bist_start    <= state == STATE_DRAIN && state_next == STATE_BIST;
      accept        <= state_next == STATE_RUN && enable
                       && !clear_pending_next && !bist_pending_next;
      busy          <= state_next != STATE_RUN || clear_pending_next || bist_pending_next;
    end
  end

  assign sweep = state == STATE_SWEEP;

endmodule
