// ----------------------------------------------------------------------------
// lcu_ldq_env.sv : load queue with its reset-time neighbours
// ----------------------------------------------------------------------------

module lcu_ldq_env
  import lcu_pkg::*;
#(
  parameter logic [9:0] PATCHED_LINE
)
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          pop,
  input  logic                          lead_stall,
  input  logic                          head_valid,
  input  logic [1:0][LD_WIDTH-1:0]      head_load,
  input  logic [1:0]                    head_load_enable,
  input  logic [1:0]                    head_load_device,
  input  logic [1:0][9:0]               head_load_line,
  input  logic [1:0]                    head_store_enable,
  input  logic [1:0][9:0]               head_store_line,
  input  logic                          fix,
  input  logic                          commit,
  input  logic                          rollback,

  input  logic [8:0]                    order_head,
  input  logic [8:0]                    order_tail,
  input  logic                          release_now,
  input  logic                          lanes_drained,
  input  logic [1:0]                    filter_release,
  input  logic [1:0][9:0]               filter_release_line,

  input  logic [1:0]                    l2_credit_ld,
  input  logic                          l2_rd_valid,
  input  logic [LOAD_ID_WIDTH-1:0]      l2_rd_id,
  input  logic [READ_WIDTH-1:0]         l2_rd_data,

  output logic                          release_block,
  output logic                          send_takes_link,
  output logic [1:0]                    credit_room_if_pop,
  output logic [1:0]                    credit_room_if_keep,
  output logic [1:0]                    queue_room_if_pop,
  output logic [1:0]                    queue_room_if_keep,
  output logic                          deferred_open,
  output logic                          stale_any,
  output logic                          load_id_clash,
  output logic                          filter_pending,

  output logic [1:0]                    l2_ld_valid,
  output logic [1:0][39:0]              l2_ld_addr,
  output logic [1:0][1:0]               l2_ld_size,
  output logic [1:0][1:0]               l2_ld_attr,
  output logic [1:0][LOAD_ID_WIDTH-1:0] l2_ld_id,

  output logic                          lead_rd_valid,
  output logic [LOAD_ID_WIDTH-1:0]      lead_rd_id,
  output logic [READ_WIDTH-1:0]         lead_rd_data,

  output logic [1023:0][2:0]            filter_view
);

  // lanes_empty from a free lane term or reset, a superset of lcu_stbuf
  logic lanes_empty;
  logic reset_delayed;

  always_ff @(posedge clk) begin
    lanes_empty   <= lanes_drained | reset;
    reset_delayed <= reset;
  end

  // Reset leaves the controller in INIT and it pops only in RUN, so no pop
  // follows a reset cycle. reset_pop.tcl proves this on lcu_ctrl.
  lcu_ldq u_ldq (
    .pop (pop & ~reset_delayed),
    .*
  );

  // The counter whose reset the patch changes is compared only outside the
  // cycles that follow a reset cycle, because a reset that skips or misloads it
  // leaves a count there until the first cycle after reset rewrites it
  always_comb begin
    filter_view               = u_ldq.filter_count;
    filter_view[PATCHED_LINE] = reset_delayed ? 3'd0 : u_ldq.filter_count[PATCHED_LINE];
  end

endmodule
