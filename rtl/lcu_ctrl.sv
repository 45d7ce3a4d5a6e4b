// ----------------------------------------------------------------------------
// lcu_ctrl.sv : lockstep controller, pop decision and stall loop
// ----------------------------------------------------------------------------

module lcu_ctrl
  import lcu_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic [1:0]             cfg_interval,
  input  logic                   cfg_hold,
  input  logic                   cfg_close,
  input  logic                   cfg_inject,
  input  logic [PAYLOAD_FIELDS-1:0] cfg_inj_mask,
  input  logic [15:0]            cfg_inj_period,
  input  logic                   cfg_parity_error,

  input  logic                   head_valid,
  input  logic [1:0]             head_wb_en,
  input  logic [1:0]             head_st_en,
  input  logic [1:0]             head_ld_en,
  input  logic                   skid_busy_if_pop,
  input  logic                   skid_busy_if_keep,
  input  logic                   overflow_if_keep,
  input  logic                   tin_valid,
  input  logic                   stagger_valid,

  input  logic                   log_room_if_pop,
  input  logic                   log_room_if_keep,
  input  logic [1:0]             lane_room_if_pop,
  input  logic [1:0]             lane_room_if_keep,
  input  logic [1:0]             credit_room_if_pop,
  input  logic [1:0]             credit_room_if_keep,
  input  logic [1:0]             queue_room_if_pop,
  input  logic [1:0]             queue_room_if_keep,
  input  logic                   send_takes_link,

  input  logic                   result_valid,
  input  logic                   result_injected,
  input  logic [FIELD_COUNT-1:0] result_mismatch,

  input  logic                   apply_ready,
  input  logic                   deferred_open,
  input  logic                   stale_any,
  input  logic                   filter_pending,
  input  logic                   beats_done,
  input  logic                   store_dbe,
  input  logic                   log_dbe,
  input  logic                   load_id_clash,
  input  logic                   restore_parity_error,

  output logic                   pop,
  output logic                   accept,
  output logic                   fix,
  output logic                   commit,
  output logic [SEQ_WIDTH-1:0]   commit_size,
  output logic                   rollback,
  output logic                   restore,
  output logic                   init_write,
  output logic [5:0]             init_index,
  output logic                   inject,

  output logic [2:0]             state,
  output logic                   alarm,
  output logic [3:0]             alarm_cause,

  output logic                   lead_stall,
  output logic                   stall_set_all,
  output logic                   lead_rs_flush,
  output logic                   alarm_p,
  output logic                   alarm_n,

  output logic                   compare_event,
  output logic                   mismatch_event,
  output logic                   error_event,
  output logic [3:0]             error_code,
  output logic [FIELD_COUNT-1:0] error_fields,
  output logic                   selftest_pass_event
);

  // ----------------------------------------------------------------------------
  // State decode
  // ----------------------------------------------------------------------------

  logic state_init;
  logic state_run;
  logic state_hold;
  logic hold_ring;
  logic results_taken;

  assign state_init    = state == STATE_INIT;
  assign state_run     = state == STATE_RUN;
  assign state_hold    = state == STATE_HOLD;
  assign rollback      = state == STATE_ROLLBACK;
  assign restore       = state == STATE_RESTORE;
  assign hold_ring     = state_hold & ~alarm;
  assign results_taken = state_run | hold_ring;
  assign accept        = state_run | state_hold;

  // ----------------------------------------------------------------------------
  // Interval state
  // ----------------------------------------------------------------------------

  logic [SEQ_WIDTH-1:0] pop_seq;
  logic [SEQ_WIDTH-1:0] clean_seq;
  logic [SEQ_WIDTH-1:0] closing_end;
  logic [SEQ_WIDTH-1:0] committed_seq;
  logic [SEQ_WIDTH-1:0] clean_ahead;
  logic [5:0]           open_count;
  logic [1:0]           interval_code;
  logic [5:0]           interval_size;
  logic                 closing_valid;
  logic [4:0]           idle_count;
  logic                 second_flag;

  logic open_empty;
  logic open_full;
  logic open_last;
  logic idle_full;
  logic close_request;

  always_comb begin
    case (interval_code)
      2'd0:    interval_size = 6'd16;
      2'd1:    interval_size = 6'd32;
      default: interval_size = 6'd48;
    endcase
  end

  assign open_empty    = open_count == 6'd0;
  assign open_full     = open_count == interval_size;
  assign open_last     = open_count == interval_size - 6'd1;
  assign idle_full     = idle_count[4];
  assign close_request = cfg_close | deferred_open | idle_full;

  assign fix = results_taken & ~closing_valid & ~open_empty & (open_full | close_request);

  assign clean_ahead = clean_seq - closing_end;
  assign commit_size = closing_end - committed_seq;
  assign commit      = results_taken & closing_valid & ~clean_ahead[SEQ_WIDTH-1] & apply_ready;

  // ----------------------------------------------------------------------------
  // Pop decision
  // ----------------------------------------------------------------------------

  // Room flags hold the start-of-cycle resources against one worst-case bundle
  logic       log_room;
  logic [1:0] lane_room;
  logic [1:0] credit_room;
  logic [1:0] queue_room;

  logic fits;

  assign fits = (log_room | ~|head_wb_en)
              & (lane_room[0] | ~head_st_en[0])
              & (lane_room[1] | ~head_st_en[1])
              & (credit_room[0] | ~head_ld_en[0])
              & (credit_room[1] | ~head_ld_en[1])
              & (queue_room[1] | (queue_room[0] & ~&head_ld_en) | ~|head_ld_en);

  // With the state in RUN, the interval has room unless it is full and cannot be
  // fixed. A deferred load sent in this cycle keeps its link from the head bundle.
  assign pop = head_valid & state_run & fits & (~open_full | ~closing_valid) & ~send_takes_link;

  // ----------------------------------------------------------------------------
  // Compare results
  // ----------------------------------------------------------------------------

  logic taken;
  logic any_mismatch;
  logic selftest_expected;
  logic clean;
  logic unexpected;
  logic selftest_fail;

  assign taken             = results_taken & result_valid;
  assign any_mismatch      = |result_mismatch;
  assign selftest_expected = result_mismatch == {1'b0, cfg_inj_mask};
  assign clean             = taken & ~result_injected & ~any_mismatch;
  assign unexpected        = taken & ~result_injected & any_mismatch;
  assign selftest_fail     = taken & result_injected & ~selftest_expected;

  assign compare_event       = taken & ~result_injected;
  assign mismatch_event      = unexpected;
  assign selftest_pass_event = taken & result_injected & selftest_expected;

  // ----------------------------------------------------------------------------
  // Alarm causes
  // ----------------------------------------------------------------------------

  // Decode and parity errors raise the alarm one cycle after their check, so the
  // macro read and decode end at these flops instead of the stall register
  logic store_dbe_late;
  logic log_dbe_late;
  logic parity_error_late;
  logic clash_late;

  always_ff @(posedge clk) begin
    if (reset) begin
      store_dbe_late    <= 1'b0;
      log_dbe_late      <= 1'b0;
      parity_error_late <= 1'b0;
      clash_late        <= 1'b0;
    end else begin
      store_dbe_late    <= store_dbe;
      log_dbe_late      <= log_dbe;
      parity_error_late <= restore_parity_error;
      clash_late        <= load_id_clash;
    end
  end

  logic cause_second;
  logic cause_dbe;
  logic cause_protocol;
  logic alarm_base;
  logic alarm_now;
  logic first_mismatch;

  assign cause_second   = unexpected & second_flag;
  assign cause_dbe      = store_dbe_late | log_dbe_late;
  assign cause_protocol = overflow_if_keep & ~pop;

  // Every cause but the skid overflow is independent of the pop
  assign alarm_base = cause_second | selftest_fail | cause_dbe | parity_error_late | cfg_parity_error | clash_late;
  assign alarm_now  = alarm_base | cause_protocol;

  assign first_mismatch = unexpected & ~second_flag;

  logic rollback_entry;

  assign rollback_entry = first_mismatch & ~alarm_now;
  assign stall_set_all  = rollback_entry | alarm_now;

  // Lowest code first when several errors meet in one cycle
  logic [3:0] alarm_code;

  always_comb begin
    if (cause_second) begin
      alarm_code = ERR_SECOND;
    end else if (selftest_fail) begin
      alarm_code = ERR_SELFTEST;
    end else if (cause_dbe) begin
      alarm_code = ERR_DBE;
    end else if (parity_error_late) begin
      alarm_code = ERR_CPARITY;
    end else if (cfg_parity_error) begin
      alarm_code = ERR_CFGPARITY;
    end else begin
      alarm_code = ERR_PROTOCOL;
    end
  end

  assign error_event  = first_mismatch | alarm_now;
  assign error_code   = first_mismatch ? ERR_MISMATCH : alarm_code;
  assign error_fields = (first_mismatch | cause_second | selftest_fail) ? result_mismatch : '0;

  // ----------------------------------------------------------------------------
  // Next state
  // ----------------------------------------------------------------------------

  logic       restore_exit;
  logic       init_last;
  logic [2:0] plain_state;
  logic [2:0] next_state;

  assign restore_exit = beats_done & ~stale_any & ~filter_pending;
  assign init_last    = init_index == 6'd47;

  always_comb begin
    plain_state = state;
    if (state_init) begin
      if (init_last) begin
        plain_state = STATE_RUN;
      end
    end else if (results_taken) begin
      if (first_mismatch) begin
        plain_state = STATE_ROLLBACK;
      end else if (cfg_hold) begin
        plain_state = STATE_HOLD;
      end else begin
        plain_state = STATE_RUN;
      end
    end else if (rollback) begin
      plain_state = STATE_RESTORE;
    end else if (restore & restore_exit) begin
      plain_state = STATE_RUN;
    end
  end

  assign next_state = alarm_now ? STATE_HOLD : plain_state;

  // ----------------------------------------------------------------------------
  // Self-test injection
  // ----------------------------------------------------------------------------

  logic [15:0] period_count;
  logic        armed;
  logic        selftest_stall;

  logic counting;
  logic period_hit;
  logic armed_next;
  logic selftest_stall_next;

  assign counting   = cfg_inject & state_run;
  assign period_hit = counting & (period_count >= cfg_inj_period) & (cfg_inj_period != 16'd0);
  assign inject     = armed & state_run & ~tin_valid & ~stagger_valid;

  // A hit while still armed means the arm has waited a whole period
  assign armed_next          = period_hit | (armed & ~inject);
  assign selftest_stall_next = armed & ~inject & (selftest_stall | period_hit);

  // ----------------------------------------------------------------------------
  // Stall recurrence
  // ----------------------------------------------------------------------------

  // Every term is formed for both outcomes of the pop from start-of-cycle state,
  // so the pop itself only selects the result at the stall register.
  logic closing_kept;
  logic run_if_pop;
  logic run_if_keep;
  logic stall_common;
  logic stall_if_pop;
  logic stall_if_keep;

  assign closing_kept = ~fix & closing_valid & ~commit;
  assign run_if_pop   = ~alarm_base & (plain_state == STATE_RUN);
  assign run_if_keep  = run_if_pop & ~overflow_if_keep;
  assign stall_common = reset | selftest_stall_next;

  assign stall_if_pop = stall_common
                      | ~run_if_pop
                      | skid_busy_if_pop
                      | ~(log_room_if_pop & &lane_room_if_pop & &credit_room_if_pop & queue_room_if_pop[1])
                      | (closing_kept & open_last);

  assign stall_if_keep = stall_common
                       | ~run_if_keep
                       | skid_busy_if_keep
                       | ~(log_room_if_keep & &lane_room_if_keep & &credit_room_if_keep & queue_room_if_keep[1])
                       | (closing_kept & open_full);

  // ----------------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    lead_stall <= pop ? stall_if_pop : stall_if_keep;

    if (reset) begin
      log_room    <= 1'b1;
      lane_room   <= 2'b11;
      credit_room <= 2'b00;
      queue_room  <= 2'b11;
    end else if (pop) begin
      log_room    <= log_room_if_pop;
      lane_room   <= lane_room_if_pop;
      credit_room <= credit_room_if_pop;
      queue_room  <= queue_room_if_pop;
    end else begin
      log_room    <= log_room_if_keep;
      lane_room   <= lane_room_if_keep;
      credit_room <= credit_room_if_keep;
      queue_room  <= queue_room_if_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state          <= STATE_INIT;
      init_index     <= 6'd0;
      alarm          <= 1'b0;
      alarm_p        <= 1'b0;
      alarm_n        <= 1'b1;
      alarm_cause    <= ERR_NONE;
      lead_rs_flush  <= 1'b0;
      second_flag    <= 1'b0;
      pop_seq        <= '0;
      clean_seq      <= '0;
      committed_seq  <= '0;
      closing_end    <= '0;
      closing_valid  <= 1'b0;
      open_count     <= 6'd0;
      interval_code  <= 2'd2;
      idle_count     <= 5'd0;
      period_count   <= 16'd0;
      armed          <= 1'b0;
      selftest_stall <= 1'b0;
    end else begin
      state         <= next_state;
      init_index    <= init_index + {5'd0, state_init};
      alarm         <= alarm | alarm_now;
      alarm_p       <= alarm_p | alarm_now;
      alarm_n       <= alarm_n & ~alarm_now;
      lead_rs_flush <= rollback_entry;

      if (alarm_now & ~alarm) begin
        alarm_cause <= alarm_code;
      end

      if (rollback_entry) begin
        second_flag <= 1'b1;
      end else if (commit) begin
        second_flag <= 1'b0;
      end

      if (open_empty | fix) begin
        interval_code <= cfg_interval;
      end

      if (commit) begin
        committed_seq <= closing_end;
      end

      if (fix) begin
        closing_end <= pop_seq;
      end

      if (rollback) begin
        pop_seq        <= committed_seq;
        clean_seq      <= committed_seq;
        closing_valid  <= 1'b0;
        open_count     <= 6'd0;
        idle_count     <= 5'd0;
        period_count   <= 16'd0;
        armed          <= 1'b0;
        selftest_stall <= 1'b0;
      end else begin
        pop_seq        <= pop_seq + {7'd0, pop};
        clean_seq      <= clean_seq + {7'd0, clean};
        closing_valid  <= fix | closing_kept;
        open_count     <= (fix ? 6'd0 : open_count) + {5'd0, pop};
        armed          <= armed_next;
        selftest_stall <= selftest_stall_next;

        if (pop | open_empty) begin
          idle_count <= 5'd0;
        end else if (~idle_full) begin
          idle_count <= idle_count + 5'd1;
        end

        if (counting) begin
          period_count <= period_hit ? 16'd0 : period_count + 16'd1;
        end
      end
    end
  end

  assign init_write = state_init & ~reset;

endmodule
