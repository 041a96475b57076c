// ============================================================================
// ddu_ring_segment.sv : configuration ring segment with core handshake
// ============================================================================

module ddu_ring_segment #(
  parameter int               WIDTH          = 16,
  parameter logic [WIDTH-1:0] CONFIG_DEFAULT = '0,
  parameter logic [WIDTH-1:0] COMMAND_MASK   = '0
) (
  input  logic             cfg_clk,
  input  logic             cfg_rst_n,
  input  logic             cfg_si,
  output logic             cfg_so,
  input  logic             cfg_shift,
  input  logic             cfg_capture,
  input  logic             cfg_update,

  input  logic             core_clk,
  input  logic             core_rst_n,
  output logic [WIDTH-1:0] core_config,
  output logic             core_update,
  input  logic [WIDTH-1:0] core_status
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_HOLD,
    PHASE_REQUEST,
    PHASE_RELEASE
  } phase_t;

  phase_t           phase;
  logic [WIDTH-1:0] shift_register;
  logic [WIDTH-1:0] config_register;
  logic [WIDTH-1:0] transfer_data;
  logic             update_pending;
  logic             request;
  logic             start_transfer;
  logic             handshake_busy;
  logic             acknowledge_cfg;
  logic             resend_cfg;
  logic [WIDTH-1:0] status_cfg;
  logic             core_busy_delayed;
  logic [WIDTH-1:0] status_word;

  logic             request_core;
  logic             acknowledge;
  logic             resend_request;
  logic             after_reset;
  logic             take;

  // ==========================================================================
  // cfg_clk side
  // ==========================================================================

  // Crossings from core_clk
  ddu_sync u_acknowledge_sync (
    .clk (cfg_clk),
    .d   (acknowledge),
    .q   (acknowledge_cfg)
  );

  ddu_sync u_resend_sync (
    .clk (cfg_clk),
    .d   (resend_request),
    .q   (resend_cfg)
  );

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_status_sync
    ddu_sync u_status_sync (
      .clk (cfg_clk),
      .d   (core_status[bit_index]),
      .q   (status_cfg[bit_index])
    );
  end

  // Status word
  // Core busy is held one cycle longer than its synchronizer shows it. A
  // capture with busy low then finds every other status bit up to date, as
  // long as the core settles them no later than it lowers busy.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      core_busy_delayed <= 1'b0;
    end else begin
      core_busy_delayed <= status_cfg[0];
    end
  end

  assign handshake_busy = phase != PHASE_IDLE || update_pending || resend_cfg;

  always_comb begin
    status_word    = status_cfg;
    status_word[0] = status_cfg[0] || core_busy_delayed || handshake_busy;
  end

  // Shift register, held during an update
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      shift_register <= CONFIG_DEFAULT;
    end else if (cfg_capture && !cfg_update) begin
      shift_register <= status_word;
    end else if (cfg_shift && !cfg_update) begin
      shift_register <= {cfg_si, shift_register[WIDTH-1:1]};
    end
  end

  assign cfg_so = shift_register[0];

  // Configuration register
  // An update during a transfer replaces any word still waiting, command
  // bits included. Command bits are dropped when the acknowledge of the
  // transfer that carried them returns, unless a newer update is waiting.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      config_register <= CONFIG_DEFAULT;
      update_pending  <= 1'b0;
    end else if (cfg_update) begin
      config_register <= shift_register;
      update_pending  <= 1'b1;
    end else begin
      if (start_transfer) begin
        update_pending <= 1'b0;
      end
      if (phase == PHASE_REQUEST && acknowledge_cfg && !update_pending) begin
        config_register <= config_register & ~COMMAND_MASK;
      end
    end
  end

  // Transfer start
  // A transfer starts only once the acknowledge of the last one has fallen,
  // which also covers a cfg reset that left the core side acknowledging.
  assign start_transfer = cfg_rst_n && phase == PHASE_IDLE && !acknowledge_cfg
                          && (update_pending || resend_cfg);

  // Transfer data
  // Loaded one cycle before the request rises and held until the acknowledge
  // has fallen. It has no reset so that a cfg reset never changes it while
  // the core may still be sampling it. A resend carries no command bits,
  // because they leave the configuration register when their own transfer
  // is acknowledged.
  always_ff @(posedge cfg_clk) begin
    if (start_transfer) begin
      transfer_data <= config_register;
    end
  end

  // Four-phase request
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      phase   <= PHASE_IDLE;
      request <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start_transfer) begin
            phase <= PHASE_HOLD;
          end
        end
        PHASE_HOLD: begin
          request <= 1'b1;
          phase   <= PHASE_REQUEST;
        end
        PHASE_REQUEST: begin
          if (acknowledge_cfg) begin
            request <= 1'b0;
            phase   <= PHASE_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_cfg) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // core_clk side
  // ==========================================================================

  // Crossing from cfg_clk
  ddu_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_core)
  );

  assign take = request_core && !acknowledge;

  // Acknowledge and resend request
  // after_reset marks a request that was already high when core reset ended.
  // Its word may carry a command that the core took before the reset, so the
  // word is taken with its command bits cleared.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acknowledge    <= 1'b0;
      resend_request <= 1'b1;
      after_reset    <= 1'b1;
      core_update    <= 1'b0;
    end else begin
      acknowledge <= request_core;
      core_update <= take;
      if (take) begin
        resend_request <= 1'b0;
      end
      if (!request_core) begin
        after_reset <= 1'b0;
      end
    end
  end

  // Core copy
  // Qualified crossing: transfer_data is held stable by the cfg side from the
  // cycle before request rises until the acknowledge has returned, and it is
  // sampled here only in the first cycle of the synchronized request.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_config <= CONFIG_DEFAULT;
    end else if (take && after_reset) begin
      core_config <= transfer_data & ~COMMAND_MASK;
    end else if (take) begin
      core_config <= transfer_data;
    end else begin
      core_config <= core_config & ~COMMAND_MASK;
    end
  end

endmodule
