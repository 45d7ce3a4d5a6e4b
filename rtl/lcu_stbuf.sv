// ----------------------------------------------------------------------------
// lcu_stbuf.sv : two-lane store buffer with ordered release
// ----------------------------------------------------------------------------

module lcu_stbuf
  import lcu_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  input  logic                     pop,
  input  logic [1:0][ST_WIDTH-1:0] head_store,
  input  logic [1:0]               head_store_enable,
  input  logic                     fix,
  input  logic                     commit,
  input  logic                     rollback,

  input  logic [1:0]               l2_credit_st,
  input  logic                     release_block,

  output logic [1:0]               lane_room_if_pop,
  output logic [1:0]               lane_room_if_keep,
  output logic                     lanes_empty,
  output logic [8:0]               order_head,
  output logic [8:0]               order_tail,
  output logic                     release_now,

  output logic [1:0]               filter_release,
  output logic [1:0][9:0]          filter_release_line,
  output logic                     store_dbe,
  output logic [3:0]               corrected,

  output logic [1:0]               l2_st_valid,
  output logic [1:0][39:0]         l2_st_addr,
  output logic [1:0][63:0]         l2_st_data,
  output logic [1:0][7:0]          l2_st_be,
  output logic [1:0][1:0]          l2_st_attr
);

  // Lane entry {data, addr, be, attr} is the store field without its enable
  localparam int ENTRY_WIDTH = ST_WIDTH - 1;
  localparam int WORD_WIDTH  = 57;

  // Two stores per bundle can fill both lanes, so the order FIFO holds 256 bundles
  localparam int ORDER_DEPTH = 256;

  // ----------------------------------------------------------------------------
  // Order FIFO
  // ----------------------------------------------------------------------------

  logic [1:0] order_lanes [ORDER_DEPTH];
  logic [8:0] order_commit;
  logic [8:0] closing_order;

  logic [1:0] head_lanes;
  logic       head_committed;
  logic [1:0] store_enable;
  logic [1:0] lane_release;
  logic [1:0] credit_ok;

  assign store_enable   = head_store_enable;
  assign head_committed = order_head != order_commit;

  assign release_now  = head_committed
                      & (credit_ok[0] | ~head_lanes[0])
                      & (credit_ok[1] | ~head_lanes[1])
                      & ~release_block;
  assign lane_release = head_lanes & {2{release_now}};

  logic       order_write;
  logic [8:0] order_next;
  logic [1:0] next_lanes;

  assign order_write = pop & |store_enable;
  assign order_next  = order_head + 9'd1;

  always_ff @(posedge clk) begin
    if (order_write) begin
      order_lanes[order_tail[7:0]] <= store_enable;
    end
  end

  // The head entry is kept in a register and the next one is read in parallel with
  // the release decision, bypassing an entry written in the same cycle
  assign next_lanes = (order_write & (order_tail == order_next)) ? store_enable : order_lanes[order_next[7:0]];

  always_ff @(posedge clk) begin
    if (release_now) begin
      head_lanes <= next_lanes;
    end else if (order_write & (order_tail == order_head)) begin
      head_lanes <= store_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_head   <= '0;
      order_tail   <= '0;
      order_commit <= '0;
    end else begin
      order_head <= order_head + {8'd0, release_now};

      if (rollback) begin
        order_tail <= order_commit;
      end else begin
        order_tail <= order_tail + {8'd0, order_write};
      end

      if (commit) begin
        order_commit <= closing_order;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fix) begin
      closing_order <= order_tail;
    end
  end

  // ----------------------------------------------------------------------------
  // Release pipeline
  // ----------------------------------------------------------------------------

  logic [1:0] reading;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 2'b00;
    end else begin
      reading <= lane_release;
    end
  end

  // ----------------------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------------------

  logic [1:0] lane_empty;
  logic [1:0] lane_dbe;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [7:0] alloc;
    logic [7:0] commit_pointer;
    logic [7:0] release_pointer;
    logic [7:0] closing_alloc;
    logic [7:0] alloc_next;
    logic [7:0] release_next;
    logic [4:0] credit;
    logic       write;

    assign write            = pop & store_enable[lane];
    assign alloc_next       = rollback ? commit_pointer : alloc + {7'd0, write};
    assign release_next     = release_pointer + {7'd0, lane_release[lane]};
    assign lane_empty[lane] = alloc_next == release_next;
    assign credit_ok[lane]  = credit != 5'd0;

    always_ff @(posedge clk) begin
      if (reset) begin
        alloc           <= '0;
        commit_pointer  <= '0;
        release_pointer <= '0;
        credit          <= '0;
      end else begin
        alloc           <= alloc_next;
        release_pointer <= release_next;
        credit          <= credit + {4'd0, l2_credit_st[lane]} - {4'd0, lane_release[lane]};

        if (commit) begin
          commit_pointer <= closing_alloc;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (fix) begin
        closing_alloc <= alloc;
      end
    end

    // Room after this cycle
    logic [7:0] used_if_keep;
    logic [7:0] used_if_pop;

    assign used_if_keep = (rollback ? commit_pointer : alloc) - release_pointer;
    assign used_if_pop  = alloc + {7'd0, store_enable[lane]} - release_pointer;

    assign lane_room_if_keep[lane] = (used_if_keep < 8'd128) | lane_release[lane];
    assign lane_room_if_pop[lane]  = (used_if_pop < 8'd128) | lane_release[lane];

    // Storage: two (64,57) words per entry
    logic [ENTRY_WIDTH-1:0] entry;
    logic [63:0]            low_codeword;
    logic [63:0]            high_codeword;
    logic [63:0]            low_read;
    logic [63:0]            high_read;

    assign entry = head_store[lane][ST_WIDTH-1:1];

    lcu_secded_enc57 u_low_encode (
      .data     (entry[WORD_WIDTH-1:0]),
      .codeword (low_codeword)
    );

    lcu_secded_enc57 u_high_encode (
      .data     (entry[ENTRY_WIDTH-1:WORD_WIDTH]),
      .codeword (high_codeword)
    );

    if (lane == 0) begin : g_macros
      lcu_sram_128x64 u_st0_lo (
        .clk           (clk),
        .read_enable   (lane_release[lane]),
        .read_address  (release_pointer[6:0]),
        .read_data     (low_read),
        .write_enable  (write),
        .write_address (alloc[6:0]),
        .write_data    (low_codeword)
      );

      lcu_sram_128x64 u_st0_hi (
        .clk           (clk),
        .read_enable   (lane_release[lane]),
        .read_address  (release_pointer[6:0]),
        .read_data     (high_read),
        .write_enable  (write),
        .write_address (alloc[6:0]),
        .write_data    (high_codeword)
      );
    end else begin : g_macros
      lcu_sram_128x64 u_st1_lo (
        .clk           (clk),
        .read_enable   (lane_release[lane]),
        .read_address  (release_pointer[6:0]),
        .read_data     (low_read),
        .write_enable  (write),
        .write_address (alloc[6:0]),
        .write_data    (low_codeword)
      );

      lcu_sram_128x64 u_st1_hi (
        .clk           (clk),
        .read_enable   (lane_release[lane]),
        .read_address  (release_pointer[6:0]),
        .read_data     (high_read),
        .write_enable  (write),
        .write_address (alloc[6:0]),
        .write_data    (high_codeword)
      );
    end

    // Decode in the cycle after the read
    logic [ENTRY_WIDTH-1:0] released;
    logic                   low_single;
    logic                   low_double;
    logic                   high_single;
    logic                   high_double;

    lcu_secded_dec57 u_low_decode (
      .codeword     (low_read),
      .data         (released[WORD_WIDTH-1:0]),
      .single_error (low_single),
      .double_error (low_double)
    );

    lcu_secded_dec57 u_high_decode (
      .codeword     (high_read),
      .data         (released[ENTRY_WIDTH-1:WORD_WIDTH]),
      .single_error (high_single),
      .double_error (high_double)
    );

    assign lane_dbe[lane]                  = reading[lane] & (low_double | high_double);
    assign corrected[2*lane]               = reading[lane] & low_single;
    assign corrected[2*lane+1]             = reading[lane] & high_single;
    assign filter_release[lane]            = reading[lane];
    assign filter_release_line[lane]       = released[ST_ADDR-1+15:ST_ADDR-1+6];

    always_ff @(posedge clk) begin
      l2_st_valid[lane] <= reading[lane] & ~reset;

      if (reading[lane] & ~reset) begin
        l2_st_attr[lane] <= released[ST_ATTR-1 +: 2];
        l2_st_be[lane]   <= released[ST_BE-1 +: 8];
        l2_st_addr[lane] <= released[ST_ADDR-1 +: 40];
        l2_st_data[lane] <= released[ST_DATA-1 +: 64];
      end else begin
        l2_st_attr[lane] <= '0;
        l2_st_be[lane]   <= '0;
        l2_st_addr[lane] <= '0;
        l2_st_data[lane] <= '0;
      end
    end
  end

  // Both lanes empty at the start of the cycle, kept in a register for its fanout
  always_ff @(posedge clk) begin
    lanes_empty <= &lane_empty | reset;
  end

  assign store_dbe = |lane_dbe;

endmodule
