// ----------------------------------------------------------------------------
// lcu_cfg_core.sv : core-domain configuration copy and report
// ----------------------------------------------------------------------------

module lcu_cfg_core
  import lcu_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,

  // Handshake with the ring domain
  input  logic                         ring_ack,
  input  logic [CONFIG_HOLD_WIDTH-1:0] ring_holding,
  input  logic                         ring_cfg_error,
  output logic                         core_req,
  output logic [REPORT_HOLD_WIDTH-1:0] core_holding,

  // Status and recorder values
  input  logic [2:0]                   state,
  input  logic                         alarm,
  input  logic [3:0]                   alarm_cause,
  input  logic [3:0]                   first_error_code,
  input  logic [FIELD_COUNT-1:0]       first_error_fields,
  input  logic [15:0]                  first_seq,
  input  logic [15:0]                  mismatch_count,
  input  logic [15:0]                  corrected_count,
  input  logic [15:0]                  selftest_count,

  // Configuration copy
  output logic [1:0]                   interval,
  output logic                         hold_request,
  output logic                         close_request,
  output logic                         inject_enable,
  output logic [INJ_MASK_BITS-1:0]     inj_mask,
  output logic [INJ_BIT_BITS-1:0]      inj_bit,
  output logic [INJ_PERIOD_BITS-1:0]   inj_period,
  output logic                         cfg_parity_error
);

  logic                       ack_sync;
  logic                       ring_error_sync;
  logic                       update;
  logic                       primed;
  logic [CONTROL_BITS-1:0]    control;
  logic                       control_parity;
  logic                       inj_mask_parity;
  logic                       inj_bit_parity;
  logic                       inj_period_parity;
  logic                       copy_error;

  lcu_sync #(.WIDTH(2)) u_sync (
    .clk (clk),
    .d   ({ring_cfg_error, ring_ack}),
    .q   ({ring_error_sync, ack_sync})
  );

  assign update = ack_sync == core_req;

  // ----------------------------------------------------------------------------
  // Request and configuration copy
  // ----------------------------------------------------------------------------

  // The first update after a reset only starts a new handshake, because the ring
  // side may have loaded its holding register before the reset and would then
  // miss the writes made during it
  always_ff @(posedge clk) begin
    if (reset) begin
      primed <= 1'b0;
    end else if (update) begin
      primed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      core_req          <= 1'b0;
      control           <= RESET_CONTROL[CONTROL_BITS-1:0];
      control_parity    <= ^RESET_CONTROL;
      inj_mask          <= RESET_INJ_MASK[INJ_MASK_BITS-1:0];
      inj_mask_parity   <= ^RESET_INJ_MASK;
      inj_bit           <= RESET_INJ_BIT[INJ_BIT_BITS-1:0];
      inj_bit_parity    <= ^RESET_INJ_BIT;
      inj_period        <= RESET_INJ_PERIOD;
      inj_period_parity <= ^RESET_INJ_PERIOD;
    end else begin
      if (update) begin
        core_req <= ~core_req;
      end

      if (update & primed) begin
        {inj_period_parity, inj_period,
         inj_bit_parity,    inj_bit,
         inj_mask_parity,   inj_mask,
         control_parity,    control} <= ring_holding;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Report holding register
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset && update) begin
      core_holding <= {selftest_count, corrected_count, mismatch_count, first_seq,
                       first_error_fields, first_error_code, alarm_cause, alarm, state};
    end
  end

  // ----------------------------------------------------------------------------
  // Copy fields and parity check
  // ----------------------------------------------------------------------------

  assign interval      = control[CONTROL_INTERVAL+:2];
  assign hold_request  = control[CONTROL_HOLD];
  assign close_request = control[CONTROL_CLOSE];
  assign inject_enable = control[CONTROL_INJECT];

  assign copy_error = (^control ^ control_parity)
                    | (^inj_mask ^ inj_mask_parity)
                    | (^inj_bit ^ inj_bit_parity)
                    | (^inj_period ^ inj_period_parity);

  assign cfg_parity_error = copy_error | ring_error_sync;

endmodule
