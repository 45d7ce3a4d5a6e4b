// ----------------------------------------------------------------------------
// lcu_ctrl_pair.sv : controller and error recorder as one unit
// ----------------------------------------------------------------------------

module lcu_ctrl_pair
  import lcu_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  input  logic [1:0]                cfg_interval,
  input  logic                      cfg_hold,
  input  logic                      cfg_close,
  input  logic                      cfg_inject,
  input  logic [PAYLOAD_FIELDS-1:0] cfg_inj_mask,
  input  logic [15:0]               cfg_inj_period,
  input  logic                      cfg_parity_error,

  input  logic                      head_valid,
  input  logic [1:0]                head_wb_en,
  input  logic [1:0]                head_st_en,
  input  logic [1:0]                head_ld_en,
  input  logic                      skid_busy_if_pop,
  input  logic                      skid_busy_if_keep,
  input  logic                      overflow_if_keep,
  input  logic                      tin_valid,
  input  logic                      stagger_valid,

  input  logic                      log_room_if_pop,
  input  logic                      log_room_if_keep,
  input  logic [1:0]                lane_room_if_pop,
  input  logic [1:0]                lane_room_if_keep,
  input  logic [1:0]                credit_room_if_pop,
  input  logic [1:0]                credit_room_if_keep,
  input  logic [1:0]                queue_room_if_pop,
  input  logic [1:0]                queue_room_if_keep,
  input  logic                      send_takes_link,

  input  logic                      result_valid,
  input  logic                      result_injected,
  input  logic [FIELD_COUNT-1:0]    result_mismatch,

  input  logic                      apply_ready,
  input  logic                      deferred_open,
  input  logic                      stale_any,
  input  logic                      filter_pending,
  input  logic                      beats_done,
  input  logic                      store_dbe,
  input  logic                      log_dbe,
  input  logic                      load_id_clash,
  input  logic                      restore_parity_error,
  input  logic [5:0]                corrected,

  output logic                      pop,
  output logic                      accept,
  output logic                      fix,
  output logic                      commit,
  output logic [SEQ_WIDTH-1:0]      commit_size,
  output logic                      rollback,
  output logic                      restore,
  output logic                      init_write,
  output logic [5:0]                init_index,
  output logic                      inject,
  output logic [2:0]                state,
  output logic                      alarm,
  output logic [3:0]                alarm_cause,
  output logic                      lead_stall,
  output logic                      stall_set_all,
  output logic                      lead_rs_flush,
  output logic                      alarm_p,
  output logic                      alarm_n,

  output logic [3:0]                first_error_code,
  output logic [FIELD_COUNT-1:0]    first_error_fields,
  output logic [15:0]               first_seq,
  output logic [15:0]               mismatch_count,
  output logic [15:0]               corrected_count,
  output logic [15:0]               selftest_count,

  output logic                      invariant
);

  logic                   compare_event;
  logic                   mismatch_event;
  logic                   error_event;
  logic [3:0]             error_code;
  logic [FIELD_COUNT-1:0] error_fields;
  logic                   selftest_pass_event;

  lcu_ctrl u_ctrl (.*);

  lcu_recorder u_recorder (.*);

  // A set second-mismatch flag implies a recorded first error, because the
  // rollback that sets the flag records MISMATCH in the same cycle
  assign invariant = ~u_ctrl.second_flag | (first_error_code != ERR_NONE);

endmodule
