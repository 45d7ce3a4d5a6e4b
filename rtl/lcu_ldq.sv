// ----------------------------------------------------------------------------
// lcu_ldq.sv : load release, deferred-load queue and read return
// ----------------------------------------------------------------------------

module lcu_ldq
  import lcu_pkg::*;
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
  input  logic                          lanes_empty,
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
  output logic [READ_WIDTH-1:0]         lead_rd_data
);

  localparam int LINES      = 1024;
  localparam int IDS        = 1 << LOAD_ID_WIDTH;
  localparam int QUEUE      = 10;
  localparam int LOAD_BITS  = LD_WIDTH - 1;

  // ----------------------------------------------------------------------------
  // Counting filter
  // ----------------------------------------------------------------------------

  // A counter holds the number of buffered bundles with a store in its line and
  // saturates at 7. A cycle that starts with both lanes empty clears every counter,
  // and the pop of that cycle adds its stores to the cleared filter. The
  // counters are one packed vector, so that no tool collects them into a memory
  // of 1,024 words with a write port for each counter.
  logic [LINES-1:0][2:0] filter_count;
  logic [LINES-1:0] filter_nonzero;
  logic [LINES-1:0] filter_up;
  logic [LINES-1:0] filter_down;

  function automatic logic [LINES-1:0] line_select(input logic [9:0] line);
    logic [31:0] high;
    logic [31:0] low;

    high = 32'd1 << line[9:5];
    low  = 32'd1 << line[4:0];
    for (int group = 0; group < 32; group++) begin
      line_select[32*group +: 32] = {32{high[group]}} & low;
    end
  endfunction

  assign filter_up   = (line_select(head_store_line[0]) & {LINES{pop & head_store_enable[0]}})
                     | (line_select(head_store_line[1]) & {LINES{pop & head_store_enable[1]}});
  assign filter_down = (line_select(filter_release_line[0]) & {LINES{filter_release[0]}})
                     | (line_select(filter_release_line[1]) & {LINES{filter_release[1]}});

  // Both steps are formed from the counter alone, so the late decrement from the
  // store decode only selects one of them
  for (genvar line = 0; line < LINES; line++) begin : g_filter
    logic [2:0] count;
    logic [2:0] count_up;
    logic [2:0] count_down;

    assign count      = filter_count[line];
    assign count_up   = count + 3'd1;
    assign count_down = count - 3'd1;

    always_ff @(posedge clk) begin
      if (reset) begin
        filter_count[line] <= 3'd0;
      end else if (lanes_empty) begin
        filter_count[line] <= {2'b0, filter_up[line]};
      end else if ((count != 3'd7) & (filter_up[line] != filter_down[line])) begin
        filter_count[line] <= filter_up[line] ? count_up : count_down;
      end
    end

    assign filter_nonzero[line] = count != 3'd0;
  end

  // RESTORE waits for a clear after the rollback decision
  always_ff @(posedge clk) begin
    if (reset) begin
      filter_pending <= 1'b0;
    end else begin
      filter_pending <= (filter_pending | rollback) & ~lanes_empty;
    end
  end

  // ----------------------------------------------------------------------------
  // Loads of the head bundle
  // ----------------------------------------------------------------------------

  logic [1:0] load_enable;
  logic [1:0] deferred;
  logic [1:0] fresh;
  logic [1:0] defer;

  assign load_enable = head_load_enable;

  // The lookup is an AND-OR over the two halves of the decoded line, so no select
  // bit of the stall forecast drives hundreds of multiplexers
  function automatic logic line_hit(input logic [9:0] line, input logic [LINES-1:0] nonzero);
    logic [31:0] high;
    logic [31:0] low;
    logic [31:0] group_hit;

    high = 32'd1 << line[9:5];
    low  = 32'd1 << line[4:0];
    for (int group = 0; group < 32; group++) begin
      group_hit[group] = |(nonzero[32*group +: 32] & low);
    end
    return |(group_hit & high);
  endfunction

  logic [1:0] may_match;

  for (genvar slot = 0; slot < 2; slot++) begin : g_head
    assign may_match[slot] = line_hit(head_load_line[slot], filter_nonzero);
    assign deferred[slot]  = head_load_device[slot] | may_match[slot];
    assign fresh[slot]     = load_enable[slot] & ~deferred[slot];
    assign defer[slot]     = load_enable[slot] & deferred[slot];
  end

  logic [1:0] credit_taken;

  assign credit_taken = load_enable & {2{pop}};

  // ----------------------------------------------------------------------------
  // Last bundle with stores
  // ----------------------------------------------------------------------------

  // A bundle with one store keeps its line in both indices. A device load never
  // goes out beside those stores, because device accesses keep program order.
  logic            last_stores_valid;
  logic [1:0][9:0] last_stores_line;
  logic            store_pop;
  logic [1:0]      load_clear;

  assign store_pop = pop & |head_store_enable;

  always_ff @(posedge clk) begin
    if (reset | rollback) begin
      last_stores_valid <= 1'b0;
    end else if (store_pop) begin
      last_stores_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (store_pop) begin
      last_stores_line[0] <= head_store_enable[0] ? head_store_line[0] : head_store_line[1];
      last_stores_line[1] <= head_store_enable[1] ? head_store_line[1] : head_store_line[0];
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_clear
    assign load_clear[slot] = last_stores_valid
                            & ~head_load_device[slot]
                            & (head_load_line[slot] != last_stores_line[0])
                            & (head_load_line[slot] != last_stores_line[1]);
  end

  // ----------------------------------------------------------------------------
  // Deferred-load queue
  // ----------------------------------------------------------------------------

  logic [QUEUE-1:0]     queue_valid;
  logic [QUEUE-1:0]     queue_slot;
  logic [QUEUE-1:0]     queue_open;
  logic [QUEUE-1:0]     queue_committed;
  logic [QUEUE-1:0]     queue_device;
  logic [QUEUE-1:0]     queue_clear;
  logic [LOAD_BITS-1:0] queue_load [QUEUE];
  logic [8:0]           queue_order [QUEUE];
  logic [3:0]           queue_read;
  logic [3:0]           queue_write;

  logic [3:0]           queue_count;
  logic [3:0]           kept_count;
  logic [LOAD_BITS-1:0] first_load;

  function automatic logic [3:0] place_after(input logic [3:0] place, input logic [3:0] step);
    logic [4:0] sum;

    sum = {1'b0, place} + {1'b0, step};
    return (sum >= 5'(QUEUE)) ? 4'(sum - 5'(QUEUE)) : sum[3:0];
  endfunction

  // Entries of committed bundles survive a rollback, and they are always the
  // oldest ones
  always_comb begin
    queue_count = 4'd0;
    kept_count  = 4'd0;
    for (int entry = 0; entry < QUEUE; entry++) begin
      queue_count = queue_count + {3'd0, queue_valid[entry]};
      kept_count  = kept_count + {3'd0, queue_valid[entry] & queue_committed[entry]};
    end
  end

  assign first_load = queue_load[queue_read];

  // Send conditions of the first two entries, registered from the queue state
  // after the previous cycle
  logic [1:0] first_ready;
  logic       first_at_order;
  logic       second_at_order;
  logic [1:0] send_link;
  logic       send;

  // With the stall low the head bundle pops and takes its load links, so the send
  // leaves them alone. With the stall high the send goes first and the head
  // bundle waits.
  assign send_link = first_ready
                   & {2{~rollback}}
                   & ({2{lead_stall | ~head_valid}} | ~head_load_enable);
  assign send      = |send_link;

  // Only the pop reads this, and it needs RUN and a valid head of its own
  assign send_takes_link = lead_stall & |(first_ready & head_load_enable);

  // The order-FIFO head may follow a load sent in the same cycle, one cycle behind
  // it at the pins, unless the second entry holds the same position
  assign release_block = first_at_order & (~send | second_at_order);

  // ----------------------------------------------------------------------------
  // Queue state after this cycle
  // ----------------------------------------------------------------------------

  logic [1:0]       push_count;
  logic [3:0]       second_write;
  logic             first_push_slot;
  logic [8:0]       order_head_next;
  logic             tail_at_order;
  logic [QUEUE-1:0] push_first;
  logic [QUEUE-1:0] push_second;
  logic [QUEUE-1:0] sent;

  assign push_count      = {1'b0, defer[0]} + {1'b0, defer[1]};
  assign second_write    = place_after(queue_write, 4'd1);
  assign first_push_slot = ~defer[0];
  assign order_head_next = release_now ? order_head + 9'd1 : order_head;
  assign tail_at_order   = order_tail == order_head_next;

  logic [QUEUE-1:0] valid_next;
  logic [QUEUE-1:0] slot_next;
  logic [QUEUE-1:0] open_next;
  logic [QUEUE-1:0] committed_next;
  logic [QUEUE-1:0] device_next;
  logic [QUEUE-1:0] clear_next;
  logic [QUEUE-1:0] at_order_next;
  logic [QUEUE-1:0] ready_next;

  // Entries pushed in a fix cycle belong to the new open interval
  for (genvar entry = 0; entry < QUEUE; entry++) begin : g_next
    logic pushed;

    assign push_first[entry]  = pop & |defer & (queue_write == entry[3:0]);
    assign push_second[entry] = pop & &defer & (second_write == entry[3:0]);
    assign sent[entry]        = send & (queue_read == entry[3:0]);
    assign pushed             = push_first[entry] | push_second[entry];

    assign valid_next[entry]     = ((queue_valid[entry] & ~sent[entry]) | pushed)
                                 & ~(rollback & ~queue_committed[entry]);
    assign slot_next[entry]      = pushed ? (push_second[entry] | first_push_slot) : queue_slot[entry];
    assign device_next[entry]    = pushed ? head_load_device[slot_next[entry]] : queue_device[entry];
    assign clear_next[entry]     = pushed ? load_clear[slot_next[entry]] : queue_clear[entry];
    assign open_next[entry]      = pushed | (queue_open[entry] & ~fix);
    assign committed_next[entry] = ~pushed & (queue_committed[entry] | (commit & ~queue_open[entry]));
    assign at_order_next[entry]  = pushed ? tail_at_order : queue_order[entry] == order_head_next;

    // Device loads wait for their bundle's commit
    assign ready_next[entry] = valid_next[entry]
                             & at_order_next[entry]
                             & (~release_now | clear_next[entry])
                             & (~device_next[entry] | committed_next[entry]);
  end

  logic [3:0] first_next;
  logic [3:0] second_next;

  assign first_next  = place_after(queue_read, {3'd0, send});
  assign second_next = place_after(first_next, 4'd1);

  // No load is sent in the ROLLBACK cycle, so the read place stands
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_read  <= 4'd0;
      queue_write <= 4'd0;
    end else if (rollback) begin
      queue_write <= place_after(queue_read, kept_count);
    end else begin
      queue_read <= first_next;

      if (pop) begin
        queue_write <= place_after(queue_write, {2'd0, push_count});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid     <= '0;
      first_ready     <= 2'b00;
      first_at_order  <= 1'b0;
      second_at_order <= 1'b0;
    end else begin
      queue_valid     <= valid_next;
      first_ready     <= {slot_next[first_next], ~slot_next[first_next]} & {2{ready_next[first_next]}};
      first_at_order  <= valid_next[first_next] & at_order_next[first_next];
      second_at_order <= valid_next[second_next] & at_order_next[second_next];
    end
  end

  always_ff @(posedge clk) begin
    queue_slot      <= slot_next;
    queue_open      <= open_next;
    queue_committed <= committed_next;
    queue_device    <= device_next;
    queue_clear     <= clear_next;

    if (pop & |defer) begin
      queue_load[queue_write]  <= defer[0] ? head_load[0][LD_WIDTH-1:1] : head_load[1][LD_WIDTH-1:1];
      queue_order[queue_write] <= order_tail;
    end

    if (pop & &defer) begin
      queue_load[second_write]  <= head_load[1][LD_WIDTH-1:1];
      queue_order[second_write] <= order_tail;
    end
  end

  // Only a device load asks for an early close, because it waits for its own commit
  assign deferred_open = |(queue_valid & queue_open & queue_device);

  // Places after this cycle. The result after a pop is formed for every outcome of
  // the two filter lookups, which then only select it.
  logic [3:0]      occupied_if_keep;
  logic [3:0][1:0] room_by_match;

  assign occupied_if_keep   = rollback ? kept_count : queue_count - {3'd0, send};
  assign queue_room_if_keep = {occupied_if_keep < 4'(QUEUE - 1), occupied_if_keep < 4'(QUEUE)};

  for (genvar outcome = 0; outcome < 4; outcome++) begin : g_room
    logic [1:0] outcome_defer;
    logic [3:0] occupied;

    assign outcome_defer = load_enable & (head_load_device | outcome[1:0]);
    assign occupied      = queue_count - {3'd0, send} + {3'd0, outcome_defer[0]} + {3'd0, outcome_defer[1]};

    assign room_by_match[outcome] = {occupied < 4'(QUEUE - 1), occupied < 4'(QUEUE)};
  end

  assign queue_room_if_pop = room_by_match[may_match];

  // ----------------------------------------------------------------------------
  // Load credits
  // ----------------------------------------------------------------------------

  for (genvar slot = 0; slot < 2; slot++) begin : g_credit
    logic [4:0] credit;
    logic [3:0] returned;

    always_comb begin
      returned = 4'd0;
      for (int entry = 0; entry < QUEUE; entry++) begin
        returned = returned + {3'd0, queue_valid[entry] & ~queue_committed[entry] & (queue_slot[entry] == slot[0])};
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        credit <= 5'd0;
      end else if (rollback) begin
        credit <= credit + {4'd0, l2_credit_ld[slot]} + {1'b0, returned};
      end else begin
        credit <= credit + {4'd0, l2_credit_ld[slot]} - {4'd0, credit_taken[slot]};
      end
    end

    assign credit_room_if_keep[slot] = (credit != 5'd0) | l2_credit_ld[slot] | (rollback & (returned != 4'd0));
    assign credit_room_if_pop[slot]  = (credit > {4'd0, load_enable[slot]})
                                     | (l2_credit_ld[slot] & ((credit != 5'd0) | ~load_enable[slot]));
  end

  // ----------------------------------------------------------------------------
  // Load release
  // ----------------------------------------------------------------------------

  logic [1:0] send_valid;
  logic [1:0] fresh_send;

  for (genvar slot = 0; slot < 2; slot++) begin : g_release
    logic [LOAD_BITS-1:0] load;

    assign fresh_send[slot] = pop & fresh[slot];
    assign load             = fresh_send[slot] ? head_load[slot][LD_WIDTH-1:1] : first_load;
    assign send_valid[slot] = fresh_send[slot] | send_link[slot];

    always_ff @(posedge clk) begin
      l2_ld_valid[slot] <= send_valid[slot] & ~reset;

      if (send_valid[slot] & ~reset) begin
        l2_ld_attr[slot] <= load[LD_ATTR-1 +: 2];
        l2_ld_size[slot] <= load[LD_SIZE-1 +: 2];
        l2_ld_id[slot]   <= load[LD_ID-1 +: LOAD_ID_WIDTH];
        l2_ld_addr[slot] <= load[LD_ADDR-1 +: 40];
      end else begin
        l2_ld_attr[slot] <= '0;
        l2_ld_size[slot] <= '0;
        l2_ld_id[slot]   <= '0;
        l2_ld_addr[slot] <= '0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Outstanding and stale load ids
  // ----------------------------------------------------------------------------

  logic [IDS-1:0] outstanding;
  logic [IDS-1:0] stale;
  logic [IDS-1:0] id_held;
  logic           returning;

  // An id outstanding at a rollback stays stale until its return, which is still
  // forwarded, because its load may belong to a committed bundle
  assign returning = l2_rd_valid & ~reset;
  assign stale_any = |stale;

  // The sends of a cycle are taken into the table one cycle later from the release
  // registers, which hold exactly those sends. The table and those registers together
  // always equal the outstanding set, and the late send decision stays off these flops.
  for (genvar id = 0; id < IDS; id++) begin : g_id
    logic returned_here;
    logic sent_before;
    logic held;

    assign returned_here = returning & (l2_rd_id == id[LOAD_ID_WIDTH-1:0]);
    assign sent_before   = (l2_ld_valid[0] & (l2_ld_id[0] == id[LOAD_ID_WIDTH-1:0]))
                         | (l2_ld_valid[1] & (l2_ld_id[1] == id[LOAD_ID_WIDTH-1:0]));
    assign held          = outstanding[id] | sent_before;
    assign id_held[id]   = held;

    always_ff @(posedge clk) begin
      if (reset) begin
        outstanding[id] <= 1'b0;
        stale[id]       <= 1'b0;
      end else begin
        outstanding[id] <= ~rollback & held & ~returned_here;
        stale[id]       <= (stale[id] | (rollback & held)) & ~returned_here;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Load id clash
  // ----------------------------------------------------------------------------

  // A popped load whose id the block still holds can only come from a faulty
  // core, and its return would reach a kept load of that id. The controller
  // takes the clash as PROTOCOL one cycle later. No id is stale in RUN, so the
  // stale table takes no part.
  logic [1:0][LOAD_ID_WIDTH-1:0] head_id;
  logic [1:0]                    id_busy;

  for (genvar slot = 0; slot < 2; slot++) begin : g_clash
    logic [QUEUE-1:0] queued;

    assign head_id[slot] = head_load[slot][LD_ID +: LOAD_ID_WIDTH];

    for (genvar entry = 0; entry < QUEUE; entry++) begin : g_entry
      assign queued[entry] = queue_valid[entry] & (queue_load[entry][LD_ID-1 +: LOAD_ID_WIDTH] == head_id[slot]);
    end

    assign id_busy[slot] = load_enable[slot] & (id_held[head_id[slot]] | |queued);
  end

  assign load_id_clash = pop & (|id_busy | (&load_enable & (head_id[0] == head_id[1])));

  // ----------------------------------------------------------------------------
  // Read return toward the leading core
  // ----------------------------------------------------------------------------

  localparam int GROUP_WIDTH = 128;

  logic                     return_valid;
  logic [LOAD_ID_WIDTH-1:0] return_id;
  logic [READ_WIDTH-1:0]    return_data;

  always_ff @(posedge clk) begin
    return_valid <= returning;
    return_id    <= l2_rd_id;
  end

  for (genvar group = 0; group < READ_WIDTH / GROUP_WIDTH; group++) begin : g_return
    logic                   return_clk;
    logic [GROUP_WIDTH-1:0] slice;

    lcu_clkgate u_gate (
      .clk       (clk),
      .enable    (l2_rd_valid),
      .scan_en   (scan_en),
      .gated_clk (return_clk)
    );

    always_ff @(posedge return_clk) begin
      slice <= l2_rd_data[group*GROUP_WIDTH +: GROUP_WIDTH];
    end

    assign return_data[group*GROUP_WIDTH +: GROUP_WIDTH] = slice;
  end

  always_ff @(posedge clk) begin
    lead_rd_valid <= return_valid & ~reset;

    if (return_valid & ~reset) begin
      lead_rd_id   <= return_id;
      lead_rd_data <= return_data;
    end else begin
      lead_rd_id   <= '0;
      lead_rd_data <= '0;
    end
  end

endmodule
