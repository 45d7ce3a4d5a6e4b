// ----------------------------------------------------------------------------
// lcu.sv : lockstep compare and rollback unit
// ----------------------------------------------------------------------------

module lcu
  import lcu_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     ring_clk,
  input  logic                     rst_n,
  input  logic                     ring_rst_n,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [15:0]              scan_in,
  output logic [15:0]              scan_out,

  // Leading core
  input  logic                     lead_rb_valid,
  input  logic [BUNDLE_WIDTH-1:0]  lead_rb_data,
  output logic                     lead_stall,
  output logic                     lead_rd_valid,
  output logic [LOAD_ID_WIDTH-1:0] lead_rd_id,
  output logic [READ_WIDTH-1:0]    lead_rd_data,
  output logic                     lead_rs_flush,
  output logic                     lead_rs_valid,
  output logic                     lead_rs_last,
  output logic [6:0]               lead_rs_idx0,
  output logic [63:0]              lead_rs_data0,
  output logic [6:0]               lead_rs_idx1,
  output logic [63:0]              lead_rs_data1,

  // Trailing core
  input  logic                     trail_rb_valid,
  input  logic [BUNDLE_WIDTH-1:0]  trail_rb_data,
  output logic                     trail_stall,
  output logic                     trail_rd_valid,
  output logic [LOAD_ID_WIDTH-1:0] trail_rd_id,
  output logic [READ_WIDTH-1:0]    trail_rd_data,
  output logic                     trail_rs_flush,
  output logic                     trail_rs_valid,
  output logic                     trail_rs_last,
  output logic [6:0]               trail_rs_idx0,
  output logic [63:0]              trail_rs_data0,
  output logic [6:0]               trail_rs_idx1,
  output logic [63:0]              trail_rs_data1,

  // Store release
  output logic                     l2_st0_valid,
  output logic [39:0]              l2_st0_addr,
  output logic [63:0]              l2_st0_data,
  output logic [7:0]               l2_st0_be,
  output logic [1:0]               l2_st0_attr,
  output logic                     l2_st1_valid,
  output logic [39:0]              l2_st1_addr,
  output logic [63:0]              l2_st1_data,
  output logic [7:0]               l2_st1_be,
  output logic [1:0]               l2_st1_attr,

  // Load release
  output logic                     l2_ld0_valid,
  output logic [39:0]              l2_ld0_addr,
  output logic [1:0]               l2_ld0_size,
  output logic [1:0]               l2_ld0_attr,
  output logic [LOAD_ID_WIDTH-1:0] l2_ld0_id,
  output logic                     l2_ld1_valid,
  output logic [39:0]              l2_ld1_addr,
  output logic [1:0]               l2_ld1_size,
  output logic [1:0]               l2_ld1_attr,
  output logic [LOAD_ID_WIDTH-1:0] l2_ld1_id,

  // From L2
  input  logic [1:0]               l2_credit_st,
  input  logic [1:0]               l2_credit_ld,
  input  logic                     l2_rd_valid,
  input  logic [LOAD_ID_WIDTH-1:0] l2_rd_id,
  input  logic [READ_WIDTH-1:0]    l2_rd_data,

  // Ring and alarm
  input  logic                     ring_in_valid,
  input  logic [15:0]              ring_in_data,
  output logic                     ring_out_valid,
  output logic [15:0]              ring_out_data,
  input  logic [5:0]               ring_node_id,
  output logic                     alarm_p,
  output logic                     alarm_n
);

  // Scan chains are stitched in the flow
  assign scan_out = '0;

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  logic core_reset;
  logic ring_reset;

  lcu_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  lcu_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .reset     (ring_reset)
  );

  // ----------------------------------------------------------------------------
  // Ingress, stagger line and compare
  // ----------------------------------------------------------------------------

  localparam int HEAD_WIDTH = BUNDLE_WIDTH - PC_WIDTH;

  logic                    lin_valid;
  logic [BUNDLE_WIDTH-1:0] lin_data;
  logic                    tin_valid;
  logic [BUNDLE_WIDTH-1:0] tin_data;
  logic                    stagger_valid;
  logic [BUNDLE_WIDTH-1:0] stagger_data;
  logic                    head_valid;
  logic [HEAD_WIDTH-1:0]   head_data;
  logic [1:0]              head_wb_en;
  logic [1:0]              head_st_en;
  logic [1:0]              head_ld_en;
  logic [1:0]              head_ld_device;
  logic [1:0][9:0]         head_ld_line;
  logic                    skid_busy_if_pop;
  logic                    skid_busy_if_keep;
  logic                    overflow_if_keep;

  logic                    pop;
  logic                    accept;

  lcu_ingress u_ingress (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .lead_rb_valid     (lead_rb_valid),
    .lead_rb_data      (lead_rb_data),
    .trail_rb_valid    (trail_rb_valid),
    .trail_rb_data     (trail_rb_data),
    .pop               (pop),
    .accept            (accept),
    .lin_valid         (lin_valid),
    .lin_data          (lin_data),
    .tin_valid         (tin_valid),
    .tin_data          (tin_data),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_wb_en        (head_wb_en),
    .head_st_en        (head_st_en),
    .head_ld_en        (head_ld_en),
    .head_ld_device    (head_ld_device),
    .head_ld_line      (head_ld_line),
    .skid_busy_if_pop  (skid_busy_if_pop),
    .skid_busy_if_keep (skid_busy_if_keep),
    .overflow_if_keep  (overflow_if_keep)
  );

  lcu_stagger u_stagger (
    .clk       (core_clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (lin_valid),
    .in_data   (lin_data),
    .out_valid (stagger_valid),
    .out_data  (stagger_data)
  );

  logic                      inject;
  logic [PAYLOAD_FIELDS-1:0] cfg_inj_mask;
  logic [4:0]                cfg_inj_bit;
  logic                      result_valid;
  logic                      result_injected;
  logic [FIELD_COUNT-1:0]    result_mismatch;

  lcu_compare u_compare (
    .clk             (core_clk),
    .reset           (core_reset),
    .lead_valid      (stagger_valid),
    .lead_data       (stagger_data),
    .trail_valid     (tin_valid),
    .trail_data      (tin_data),
    .inject          (inject),
    .inj_mask        (cfg_inj_mask),
    .inj_bit         (cfg_inj_bit),
    .result_valid    (result_valid),
    .result_injected (result_injected),
    .result_mismatch (result_mismatch)
  );

  // ----------------------------------------------------------------------------
  // Head fields
  // ----------------------------------------------------------------------------

  logic [PC_WIDTH-1:0]        head_pc1;
  logic [FLAGS_WIDTH-1:0]     head_flags;
  logic [1:0][WB_WIDTH-1:0]   head_writeback;
  logic [1:0][ST_WIDTH-1:0]   head_store;
  logic [1:0][LD_WIDTH-1:0]   head_load;
  logic [1:0][9:0]            head_store_line;

  assign head_pc1          = head_data[PC1_LSB-PC_WIDTH +: PC_WIDTH];
  assign head_flags        = head_data[FLAGS_LSB-PC_WIDTH +: FLAGS_WIDTH];
  assign head_writeback[0] = head_data[WB0_LSB-PC_WIDTH +: WB_WIDTH];
  assign head_writeback[1] = head_data[WB1_LSB-PC_WIDTH +: WB_WIDTH];
  assign head_store[0]     = head_data[ST0_LSB-PC_WIDTH +: ST_WIDTH];
  assign head_store[1]     = head_data[ST1_LSB-PC_WIDTH +: ST_WIDTH];
  assign head_load[0]      = head_data[LD0_LSB-PC_WIDTH +: LD_WIDTH];
  assign head_load[1]      = head_data[LD1_LSB-PC_WIDTH +: LD_WIDTH];

  assign head_store_line[0] = head_store[0][ST_ADDR+15:ST_ADDR+6];
  assign head_store_line[1] = head_store[1][ST_ADDR+15:ST_ADDR+6];

  // ----------------------------------------------------------------------------
  // Configuration, ring and recorder
  // ----------------------------------------------------------------------------

  logic [1:0]  cfg_interval;
  logic        cfg_hold;
  logic        cfg_close;
  logic        cfg_inject;
  logic [15:0] cfg_inj_period;
  logic        cfg_parity_error;

  logic        core_request;
  logic        ring_ack;
  logic [38:0] ring_holding;
  logic [85:0] core_holding;
  logic        ring_cfg_error;

  logic [2:0]             state;
  logic                   alarm;
  logic [3:0]             alarm_cause;
  logic [3:0]             first_error_code;
  logic [FIELD_COUNT-1:0] first_error_fields;
  logic [15:0]            first_seq;
  logic [15:0]            mismatch_count;
  logic [15:0]            corrected_count;
  logic [15:0]            selftest_count;

  lcu_ring u_ring (
    .clk            (ring_clk),
    .reset          (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_node_id   (ring_node_id),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_req       (core_request),
    .ring_ack       (ring_ack),
    .ring_holding   (ring_holding),
    .core_holding   (core_holding),
    .cfg_error      (ring_cfg_error)
  );

  lcu_cfg_core u_cfg_core (
    .clk                (core_clk),
    .reset              (core_reset),
    .ring_ack           (ring_ack),
    .ring_holding       (ring_holding),
    .ring_cfg_error     (ring_cfg_error),
    .core_req           (core_request),
    .core_holding       (core_holding),
    .state              (state),
    .alarm              (alarm),
    .alarm_cause        (alarm_cause),
    .first_error_code   (first_error_code),
    .first_error_fields (first_error_fields),
    .first_seq          (first_seq),
    .mismatch_count     (mismatch_count),
    .corrected_count    (corrected_count),
    .selftest_count     (selftest_count),
    .interval           (cfg_interval),
    .hold_request       (cfg_hold),
    .close_request      (cfg_close),
    .inject_enable      (cfg_inject),
    .inj_mask           (cfg_inj_mask),
    .inj_bit            (cfg_inj_bit),
    .inj_period         (cfg_inj_period),
    .cfg_parity_error   (cfg_parity_error)
  );

  logic                   compare_event;
  logic                   mismatch_event;
  logic                   error_event;
  logic [3:0]             error_code;
  logic [FIELD_COUNT-1:0] error_fields;
  logic                   selftest_pass_event;
  logic [3:0]             store_corrected;
  logic [1:0]             log_corrected;

  lcu_recorder u_recorder (
    .clk                 (core_clk),
    .reset               (core_reset),
    .compare_event       (compare_event),
    .mismatch_event      (mismatch_event),
    .error_event         (error_event),
    .error_code          (error_code),
    .error_fields        (error_fields),
    .corrected           ({log_corrected, store_corrected}),
    .selftest_pass_event (selftest_pass_event),
    .first_error_code    (first_error_code),
    .first_error_fields  (first_error_fields),
    .first_seq           (first_seq),
    .mismatch_count      (mismatch_count),
    .corrected_count     (corrected_count),
    .selftest_count      (selftest_count)
  );

  // ----------------------------------------------------------------------------
  // Controller
  // ----------------------------------------------------------------------------

  logic       fix;
  logic       commit;
  logic       rollback;
  logic       restore;
  logic       init_write;
  logic [5:0] init_index;
  logic       stall_set_all;

  logic [SEQ_WIDTH-1:0] commit_size;

  logic       log_room_if_pop;
  logic       log_room_if_keep;
  logic [1:0] lane_room_if_pop;
  logic [1:0] lane_room_if_keep;
  logic [1:0] credit_room_if_pop;
  logic [1:0] credit_room_if_keep;
  logic [1:0] queue_room_if_pop;
  logic [1:0] queue_room_if_keep;
  logic       send_takes_link;

  logic       apply_ready;
  logic       deferred_open;
  logic       stale_any;
  logic       load_id_clash;
  logic       filter_pending;
  logic       beats_done;
  logic       store_dbe;
  logic       log_dbe;
  logic       restore_parity_error;

  lcu_ctrl u_ctrl (
    .clk                  (core_clk),
    .reset                (core_reset),
    .cfg_interval         (cfg_interval),
    .cfg_hold             (cfg_hold),
    .cfg_close            (cfg_close),
    .cfg_inject           (cfg_inject),
    .cfg_inj_mask         (cfg_inj_mask),
    .cfg_inj_period       (cfg_inj_period),
    .cfg_parity_error     (cfg_parity_error),
    .head_valid           (head_valid),
    .head_wb_en           (head_wb_en),
    .head_st_en           (head_st_en),
    .head_ld_en           (head_ld_en),
    .skid_busy_if_pop     (skid_busy_if_pop),
    .skid_busy_if_keep    (skid_busy_if_keep),
    .overflow_if_keep     (overflow_if_keep),
    .tin_valid            (tin_valid),
    .stagger_valid        (stagger_valid),
    .log_room_if_pop      (log_room_if_pop),
    .log_room_if_keep     (log_room_if_keep),
    .lane_room_if_pop     (lane_room_if_pop),
    .lane_room_if_keep    (lane_room_if_keep),
    .credit_room_if_pop   (credit_room_if_pop),
    .credit_room_if_keep  (credit_room_if_keep),
    .queue_room_if_pop    (queue_room_if_pop),
    .queue_room_if_keep   (queue_room_if_keep),
    .send_takes_link      (send_takes_link),
    .result_valid         (result_valid),
    .result_injected      (result_injected),
    .result_mismatch      (result_mismatch),
    .apply_ready          (apply_ready),
    .deferred_open        (deferred_open),
    .stale_any            (stale_any),
    .filter_pending       (filter_pending),
    .beats_done           (beats_done),
    .store_dbe            (store_dbe),
    .log_dbe              (log_dbe),
    .load_id_clash        (load_id_clash),
    .restore_parity_error (restore_parity_error),
    .pop                  (pop),
    .accept               (accept),
    .fix                  (fix),
    .commit               (commit),
    .commit_size          (commit_size),
    .rollback             (rollback),
    .restore              (restore),
    .init_write           (init_write),
    .init_index           (init_index),
    .inject               (inject),
    .state                (state),
    .alarm                (alarm),
    .alarm_cause          (alarm_cause),
    .lead_stall           (lead_stall),
    .stall_set_all        (stall_set_all),
    .lead_rs_flush        (lead_rs_flush),
    .alarm_p              (alarm_p),
    .alarm_n              (alarm_n),
    .compare_event        (compare_event),
    .mismatch_event       (mismatch_event),
    .error_event          (error_event),
    .error_code           (error_code),
    .error_fields         (error_fields),
    .selftest_pass_event  (selftest_pass_event)
  );

  // ----------------------------------------------------------------------------
  // Credit inputs
  // ----------------------------------------------------------------------------

  // Credit pulses are counted one cycle after the pins to keep the input off the stall loop
  logic [1:0] store_credit;
  logic [1:0] load_credit;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      store_credit <= 2'b00;
      load_credit  <= 2'b00;
    end else begin
      store_credit <= l2_credit_st;
      load_credit  <= l2_credit_ld;
    end
  end

  // ----------------------------------------------------------------------------
  // Store buffer
  // ----------------------------------------------------------------------------

  logic            lanes_empty;
  logic [8:0]      order_head;
  logic [8:0]      order_tail;
  logic            release_now;
  logic            release_block;
  logic [1:0]      filter_release;
  logic [1:0][9:0] filter_release_line;

  logic [1:0]       l2_st_valid;
  logic [1:0][39:0] l2_st_addr;
  logic [1:0][63:0] l2_st_data;
  logic [1:0][7:0]  l2_st_be;
  logic [1:0][1:0]  l2_st_attr;

  lcu_stbuf u_stbuf (
    .clk                 (core_clk),
    .reset               (core_reset),
    .pop                 (pop),
    .head_store          (head_store),
    .head_store_enable   (head_st_en),
    .fix                 (fix),
    .commit              (commit),
    .rollback            (rollback),
    .l2_credit_st        (store_credit),
    .release_block       (release_block),
    .lane_room_if_pop    (lane_room_if_pop),
    .lane_room_if_keep   (lane_room_if_keep),
    .lanes_empty         (lanes_empty),
    .order_head          (order_head),
    .order_tail          (order_tail),
    .release_now         (release_now),
    .filter_release      (filter_release),
    .filter_release_line (filter_release_line),
    .store_dbe           (store_dbe),
    .corrected           (store_corrected),
    .l2_st_valid         (l2_st_valid),
    .l2_st_addr          (l2_st_addr),
    .l2_st_data          (l2_st_data),
    .l2_st_be            (l2_st_be),
    .l2_st_attr          (l2_st_attr)
  );

  assign l2_st0_valid = l2_st_valid[0];
  assign l2_st0_addr  = l2_st_addr[0];
  assign l2_st0_data  = l2_st_data[0];
  assign l2_st0_be    = l2_st_be[0];
  assign l2_st0_attr  = l2_st_attr[0];
  assign l2_st1_valid = l2_st_valid[1];
  assign l2_st1_addr  = l2_st_addr[1];
  assign l2_st1_data  = l2_st_data[1];
  assign l2_st1_be    = l2_st_be[1];
  assign l2_st1_attr  = l2_st_attr[1];

  // ----------------------------------------------------------------------------
  // Load release and read return
  // ----------------------------------------------------------------------------

  logic [1:0]                    l2_ld_valid;
  logic [1:0][39:0]              l2_ld_addr;
  logic [1:0][1:0]               l2_ld_size;
  logic [1:0][1:0]               l2_ld_attr;
  logic [1:0][LOAD_ID_WIDTH-1:0] l2_ld_id;

  lcu_ldq u_ldq (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .pop                 (pop),
    .lead_stall          (lead_stall),
    .head_valid          (head_valid),
    .head_load           (head_load),
    .head_load_enable    (head_ld_en),
    .head_load_device    (head_ld_device),
    .head_load_line      (head_ld_line),
    .head_store_enable   (head_st_en),
    .head_store_line     (head_store_line),
    .fix                 (fix),
    .commit              (commit),
    .rollback            (rollback),
    .order_head          (order_head),
    .order_tail          (order_tail),
    .release_now         (release_now),
    .lanes_empty         (lanes_empty),
    .filter_release      (filter_release),
    .filter_release_line (filter_release_line),
    .l2_credit_ld        (load_credit),
    .l2_rd_valid         (l2_rd_valid),
    .l2_rd_id            (l2_rd_id),
    .l2_rd_data          (l2_rd_data),
    .release_block       (release_block),
    .send_takes_link     (send_takes_link),
    .credit_room_if_pop  (credit_room_if_pop),
    .credit_room_if_keep (credit_room_if_keep),
    .queue_room_if_pop   (queue_room_if_pop),
    .queue_room_if_keep  (queue_room_if_keep),
    .deferred_open       (deferred_open),
    .stale_any           (stale_any),
    .load_id_clash       (load_id_clash),
    .filter_pending      (filter_pending),
    .l2_ld_valid         (l2_ld_valid),
    .l2_ld_addr          (l2_ld_addr),
    .l2_ld_size          (l2_ld_size),
    .l2_ld_attr          (l2_ld_attr),
    .l2_ld_id            (l2_ld_id),
    .lead_rd_valid       (lead_rd_valid),
    .lead_rd_id          (lead_rd_id),
    .lead_rd_data        (lead_rd_data)
  );

  assign l2_ld0_valid = l2_ld_valid[0];
  assign l2_ld0_addr  = l2_ld_addr[0];
  assign l2_ld0_size  = l2_ld_size[0];
  assign l2_ld0_attr  = l2_ld_attr[0];
  assign l2_ld0_id    = l2_ld_id[0];
  assign l2_ld1_valid = l2_ld_valid[1];
  assign l2_ld1_addr  = l2_ld_addr[1];
  assign l2_ld1_size  = l2_ld_size[1];
  assign l2_ld1_attr  = l2_ld_attr[1];
  assign l2_ld1_id    = l2_ld_id[1];

  // ----------------------------------------------------------------------------
  // Writeback log and committed state
  // ----------------------------------------------------------------------------

  logic [REG_COUNT-1:0] pending;
  logic [1:0]           state_write;
  logic [1:0][5:0]      state_write_address;
  logic [1:0][63:0]     state_write_data;

  lcu_wblog u_wblog (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .pop                   (pop),
    .head_writeback        (head_writeback),
    .head_writeback_enable (head_wb_en),
    .fix                   (fix),
    .commit                (commit),
    .rollback              (rollback),
    .log_room_if_pop       (log_room_if_pop),
    .log_room_if_keep      (log_room_if_keep),
    .apply_ready           (apply_ready),
    .pending               (pending),
    .state_write           (state_write),
    .state_write_address   (state_write_address),
    .state_write_data      (state_write_data),
    .log_dbe               (log_dbe),
    .corrected             (log_corrected)
  );

  lcu_cstate u_cstate (
    .clk                  (core_clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .init_write           (init_write),
    .init_index           (init_index),
    .state_write          (state_write),
    .state_write_address  (state_write_address),
    .state_write_data     (state_write_data),
    .pending              (pending),
    .pop                  (pop),
    .head_pc1             (head_pc1),
    .head_flags           (head_flags),
    .fix                  (fix),
    .commit               (commit),
    .commit_size          (commit_size),
    .rollback             (rollback),
    .restore              (restore),
    .lead_rs_valid        (lead_rs_valid),
    .lead_rs_last         (lead_rs_last),
    .lead_rs_idx0         (lead_rs_idx0),
    .lead_rs_data0        (lead_rs_data0),
    .lead_rs_idx1         (lead_rs_idx1),
    .lead_rs_data1        (lead_rs_data1),
    .beats_done           (beats_done),
    .restore_parity_error (restore_parity_error)
  );

  // ----------------------------------------------------------------------------
  // Trailing side: leading outputs delayed by the stagger
  // ----------------------------------------------------------------------------

  lcu_delay_flag #(
    .RESET_VALUE (1'b1)
  ) u_trail_stall (
    .clk      (core_clk),
    .reset    (core_reset),
    .set_all  (stall_set_all),
    .in_flag  (lead_stall),
    .out_flag (trail_stall)
  );

  lcu_delay_flag #(
    .RESET_VALUE (1'b0)
  ) u_trail_flush (
    .clk      (core_clk),
    .reset    (core_reset),
    .set_all  (1'b0),
    .in_flag  (lead_rs_flush),
    .out_flag (trail_rs_flush)
  );

  lcu_delay #(
    .WIDTH (LOAD_ID_WIDTH + READ_WIDTH)
  ) u_trail_read (
    .clk       (core_clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (lead_rd_valid),
    .in_data   ({lead_rd_id, lead_rd_data}),
    .out_valid (trail_rd_valid),
    .out_data  ({trail_rd_id, trail_rd_data})
  );

  lcu_delay #(
    .WIDTH (1 + 2 * (7 + 64))
  ) u_trail_restore (
    .clk       (core_clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (lead_rs_valid),
    .in_data   ({lead_rs_last, lead_rs_idx1, lead_rs_data1, lead_rs_idx0, lead_rs_data0}),
    .out_valid (trail_rs_valid),
    .out_data  ({trail_rs_last, trail_rs_idx1, trail_rs_data1, trail_rs_idx0, trail_rs_data0})
  );

endmodule
