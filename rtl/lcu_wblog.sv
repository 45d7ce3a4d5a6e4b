// ----------------------------------------------------------------------------
// lcu_wblog.sv : writeback log and checkpoint apply
// ----------------------------------------------------------------------------

module lcu_wblog
  import lcu_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  input  logic                     pop,
  input  logic [1:0][WB_WIDTH-1:0] head_writeback,
  input  logic [1:0]               head_writeback_enable,
  input  logic                     fix,
  input  logic                     commit,
  input  logic                     rollback,

  output logic                     log_room_if_pop,
  output logic                     log_room_if_keep,
  output logic                     apply_ready,
  output logic [REG_COUNT-1:0]     pending,

  output logic [1:0]               state_write,
  output logic [1:0][5:0]          state_write_address,
  output logic [1:0][63:0]         state_write_data,

  output logic                     log_dbe,
  output logic [1:0]               corrected
);

  localparam int ENTRIES    = 128;
  localparam int BANK_DEPTH = 4;

  // ----------------------------------------------------------------------------
  // Allocation and interval masks
  // ----------------------------------------------------------------------------

  logic [7:0]           alloc;
  logic [7:0]           closing_end;
  logic [7:0]           committed_end;
  logic [7:0]           free;
  logic [REG_COUNT-1:0] written_open;
  logic [REG_COUNT-1:0] written_closing;

  logic                 log_write;
  logic [1:0][6:0]      writeback_index;
  logic [1:0]           writeback_valid;
  logic [REG_COUNT-1:0] written_now;
  logic [7:0]           closing_count;

  assign log_write          = pop & |head_writeback_enable;
  assign writeback_index[0] = head_writeback[0][WB_IDX +: 7];
  assign writeback_index[1] = head_writeback[1][WB_IDX +: 7];

  // Register indices of 96 and above are compared but never logged
  assign writeback_valid[0] = head_writeback_enable[0] & (writeback_index[0] < 7'd96);
  assign writeback_valid[1] = head_writeback_enable[1] & (writeback_index[1] < 7'd96);

  for (genvar index = 0; index < REG_COUNT; index++) begin : g_written
    assign written_now[index] = pop
                              & ((writeback_valid[0] & (writeback_index[0] == index[6:0]))
                               | (writeback_valid[1] & (writeback_index[1] == index[6:0])));
  end

  assign closing_count = closing_end - committed_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc         <= '0;
      committed_end <= '0;
      written_open  <= '0;
    end else if (rollback) begin
      alloc         <= committed_end;
      written_open  <= '0;
    end else begin
      alloc         <= alloc + {7'd0, log_write};
      written_open  <= (fix ? '0 : written_open) | written_now;

      if (commit) begin
        committed_end <= closing_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fix) begin
      closing_end     <= alloc;
      written_closing <= written_open;
    end
  end

  // ----------------------------------------------------------------------------
  // Live slots and the last-writer table of the open interval
  // ----------------------------------------------------------------------------

  // A slot is live while it holds the newest writeback of its register in its
  // interval. The table is empty again after each fix, so the pop of a fix cycle
  // never kills a slot of the closing interval.
  logic [ENTRIES-1:0][1:0] live;
  logic [ENTRIES-1:0][1:0] bank;
  logic [REG_COUNT-1:0]    writer_valid;
  logic [6:0]              writer_entry [REG_COUNT];
  logic [REG_COUNT-1:0]    writer_slot;

  logic [1:0]              new_live;
  logic                    same_index;
  logic [1:0]              kill;
  logic [1:0][6:0]         kill_entry;
  logic [1:0]              kill_slot;

  assign same_index  = writeback_valid[0] & writeback_valid[1] & (writeback_index[0] == writeback_index[1]);
  assign new_live[0] = writeback_valid[0] & ~same_index;
  assign new_live[1] = writeback_valid[1];

  assign kill[0]       = writeback_valid[0] & writer_valid[writeback_index[0]] & ~fix;
  assign kill[1]       = writeback_valid[1] & writer_valid[writeback_index[1]] & ~fix & ~same_index;
  assign kill_entry[0] = writer_entry[writeback_index[0]];
  assign kill_entry[1] = writer_entry[writeback_index[1]];
  assign kill_slot[0]  = writer_slot[writeback_index[0]];
  assign kill_slot[1]  = writer_slot[writeback_index[1]];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic       allocated;
    logic [1:0] killed;
    logic [1:0] entry_live;
    logic [1:0] entry_bank;

    assign allocated = log_write & (alloc[6:0] == entry[6:0]);

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      assign killed[slot] = log_write
                          & ((kill[0] & (kill_entry[0] == entry[6:0]) & (kill_slot[0] == slot[0]))
                           | (kill[1] & (kill_entry[1] == entry[6:0]) & (kill_slot[1] == slot[0])));
    end

    always_ff @(posedge clk) begin
      if (allocated) begin
        entry_live <= new_live;
        entry_bank <= {writeback_index[1][0], writeback_index[0][0]};
      end else begin
        entry_live <= entry_live & ~killed;
      end
    end

    assign live[entry] = entry_live;
    assign bank[entry] = entry_bank;
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < REG_COUNT; index++) begin
      if (reset | rollback) begin
        writer_valid[index] <= 1'b0;
      end else if (written_now[index]) begin
        writer_valid[index] <= 1'b1;
      end else if (fix) begin
        writer_valid[index] <= 1'b0;
      end
    end

    for (int slot = 0; slot < 2; slot++) begin
      if (pop & writeback_valid[slot]) begin
        writer_entry[writeback_index[slot]] <= alloc[6:0];
        writer_slot[writeback_index[slot]]  <= slot[0];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Storage: two (80,72) words per entry over three macros
  // ----------------------------------------------------------------------------

  logic [79:0] codeword0;
  logic [79:0] codeword1;
  logic [63:0] read0;
  logic [63:0] read1;
  logic [63:0] read2;
  logic        issue;
  logic [6:0]  pick;

  lcu_secded_enc72 u_encode0 (
    .data     (head_writeback[0]),
    .codeword (codeword0)
  );

  lcu_secded_enc72 u_encode1 (
    .data     (head_writeback[1]),
    .codeword (codeword1)
  );

  lcu_sram_128x64 u_log0 (
    .clk           (clk),
    .read_enable   (issue),
    .read_address  (pick),
    .read_data     (read0),
    .write_enable  (log_write),
    .write_address (alloc[6:0]),
    .write_data    (codeword0[63:0])
  );

  lcu_sram_128x64 u_log1 (
    .clk           (clk),
    .read_enable   (issue),
    .read_address  (pick),
    .read_data     (read1),
    .write_enable  (log_write),
    .write_address (alloc[6:0]),
    .write_data    ({codeword1[47:0], codeword0[79:64]})
  );

  lcu_sram_128x64 u_log2 (
    .clk           (clk),
    .read_enable   (issue),
    .read_address  (pick),
    .read_data     (read2),
    .write_enable  (log_write),
    .write_address (alloc[6:0]),
    .write_data    ({32'd0, codeword1[79:48]})
  );

  // ----------------------------------------------------------------------------
  // Apply passes
  // ----------------------------------------------------------------------------

  logic                 run_valid;
  logic [7:0]           run_end;
  logic                 queue_valid;
  logic [7:0]           queue_end;
  logic [REG_COUNT-1:0] pending_run;
  logic [REG_COUNT-1:0] pending_queue;
  logic [ENTRIES-1:0]   unread;

  logic                 any_unread;
  logic                 pass_end;
  logic                 start_commit;
  logic                 start_queued;
  logic [1:0]           bank_empty;
  logic [1:0][2:0]      bank_count;
  logic [1:0][2:0]      bank_count_next;
  logic                 m_valid;
  logic                 m_move;
  logic                 q_valid;
  logic                 q_consume;
  logic [REG_COUNT-1:0] written_bank;

  assign any_unread   = |unread;
  assign pass_end     = run_valid & ~any_unread & ~m_valid & ~q_valid & &bank_empty;
  assign start_commit = commit & (~run_valid | pass_end);
  assign start_queued = pass_end & queue_valid;
  assign issue        = run_valid & any_unread & (~m_valid | m_move);

  // A record queues behind a running pass when it is short or when that pass has
  // read its last entry, so the commit never waits for the drain of the pipeline
  assign apply_ready = ~run_valid | (~queue_valid & ((closing_count <= 8'd4) | ~any_unread));
  assign pending     = pending_run | pending_queue;

  always_ff @(posedge clk) begin
    if (reset) begin
      free          <= '0;
      run_valid     <= 1'b0;
      queue_valid   <= 1'b0;
      pending_run   <= '0;
      pending_queue <= '0;
    end else begin
      if (pass_end) begin
        free <= run_end;
      end

      if (start_commit) begin
        run_valid   <= 1'b1;
        pending_run <= written_closing;
      end else if (start_queued) begin
        pending_run <= pending_queue;
      end else if (pass_end) begin
        run_valid   <= 1'b0;
        pending_run <= '0;
      end else begin
        pending_run <= pending_run & ~written_bank;
      end

      if (commit & ~start_commit) begin
        queue_valid   <= 1'b1;
        pending_queue <= written_closing;
      end else if (start_queued) begin
        queue_valid   <= 1'b0;
        pending_queue <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_commit) begin
      run_end <= closing_end;
    end else if (start_queued) begin
      run_end <= queue_end;
    end

    if (commit) begin
      queue_end <= closing_end;
    end
  end

  // ----------------------------------------------------------------------------
  // R stage: oldest unread live entry, preferred bank first
  // ----------------------------------------------------------------------------

  // Entries below a position, for the pass range and for the oldest-first search
  function automatic logic [ENTRIES-1:0] below(input logic [6:0] position);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      below[entry] = entry[6:0] < position;
    end
  endfunction

  // Lowest set entry in groups of eight, with a prefix OR across the groups to keep
  // the search at logarithmic depth
  function automatic logic [6:0] lowest(input logic [ENTRIES-1:0] candidates);
    logic [15:0]      group_any;
    logic [15:0]      group_before;
    logic [15:0]      group_first;
    logic [15:0][2:0] group_lowest;

    for (int group = 0; group < 16; group++) begin
      group_any[group]    = |candidates[8*group +: 8];
      group_lowest[group] = 3'd0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (candidates[8*group + bit_index]) begin
          group_lowest[group] = bit_index[2:0];
        end
      end
    end

    group_before = {group_any[14:0], 1'b0};
    group_before = group_before | (group_before << 1);
    group_before = group_before | (group_before << 2);
    group_before = group_before | (group_before << 4);
    group_before = group_before | (group_before << 8);
    group_first = group_any & ~group_before;

    lowest = 7'd0;
    for (int group = 0; group < 16; group++) begin
      lowest = lowest | ({7{group_first[group]}} & {group[3:0], group_lowest[group]});
    end
  endfunction

  logic [7:0]         start_first;
  logic [7:0]         start_last;
  logic               start_wraps;
  logic [ENTRIES-1:0] start_range;
  logic [ENTRIES-1:0] live_any;
  logic [ENTRIES-1:0] live_even;
  logic [ENTRIES-1:0] live_odd;
  logic [ENTRIES-1:0] preferred;
  logic [ENTRIES-1:0] candidates;
  logic [ENTRIES-1:0] from_first;
  logic               prefer_odd;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_live
    assign live_any[entry]  = |live[entry];
    assign live_even[entry] = (live[entry][0] & ~bank[entry][0]) | (live[entry][1] & ~bank[entry][1]);
    assign live_odd[entry]  = (live[entry][0] & bank[entry][0]) | (live[entry][1] & bank[entry][1]);
  end

  // Range of the pass that starts at the end of this cycle
  assign start_first = start_commit ? committed_end : run_end;
  assign start_last  = start_commit ? closing_end : queue_end;
  assign start_wraps = (start_last[6:0] < start_first[6:0])
                     | ((start_last[6:0] == start_first[6:0]) & (start_last != start_first));
  assign start_range = start_wraps ? (~below(start_first[6:0]) | below(start_last[6:0]))
                                   : (~below(start_first[6:0]) & below(start_last[6:0]));

  assign preferred  = unread & (prefer_odd ? live_odd : live_even);
  assign candidates = |preferred ? preferred : unread;
  assign from_first = candidates & ~below(free[6:0]);
  assign pick       = |from_first ? lowest(from_first) : lowest(candidates);

  always_ff @(posedge clk) begin
    if (reset) begin
      unread <= '0;
    end else if (start_commit | start_queued) begin
      unread <= live_any & start_range;
    end else if (issue) begin
      unread[pick] <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Macro output stage
  // ----------------------------------------------------------------------------

  logic             m_first;
  logic [1:0]       m_live;
  logic [1:0]       m_bank;
  logic [1:0][1:0]  m_slots;
  logic [1:0][71:0] decoded;
  logic [1:0]       single_error;
  logic [1:0]       double_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      m_valid <= 1'b0;
      m_first <= 1'b0;
    end else begin
      m_valid <= issue | (m_valid & ~m_move);
      m_first <= issue;
    end

    if (issue) begin
      m_live <= live[pick];
      m_bank <= bank[pick];
    end
  end

  for (genvar bank_index = 0; bank_index < 2; bank_index++) begin : g_m_slots
    assign m_slots[bank_index] = {1'b0, m_valid & m_live[1] & (m_bank[1] == bank_index[0])}
                               + {1'b0, m_valid & m_live[0] & (m_bank[0] == bank_index[0])};
  end

  lcu_secded_dec72 u_decode0 (
    .codeword     ({read1[15:0], read0}),
    .data         (decoded[0]),
    .single_error (single_error[0]),
    .double_error (double_error[0])
  );

  lcu_secded_dec72 u_decode1 (
    .codeword     ({read2[31:0], read1[63:16]}),
    .data         (decoded[1]),
    .single_error (single_error[1]),
    .double_error (double_error[1])
  );

  assign m_move    = m_valid & (~q_valid | q_consume);
  assign corrected = single_error & {2{m_first}};

  assign log_dbe   = m_first & |double_error;

  // ----------------------------------------------------------------------------
  // Q stage: every live slot is pushed, slot 1 first
  // ----------------------------------------------------------------------------

  logic [1:0][6:0]  q_index;
  logic [1:0][63:0] q_data;
  logic [1:0]       q_push;
  logic [1:0][1:0]  q_slots;
  logic [1:0][2:0]  bank_pushes;

  for (genvar bank_index = 0; bank_index < 2; bank_index++) begin : g_bank_pushes
    assign bank_pushes[bank_index] = {2'd0, q_push[1] & (q_index[1][0] == bank_index[0])}
                                   + {2'd0, q_push[0] & (q_index[0][0] == bank_index[0])};
  end

  assign q_consume = q_valid
                   & (bank_count[0] + bank_pushes[0] <= 3'd4)
                   & (bank_count[1] + bank_pushes[1] <= 3'd4);

  always_ff @(posedge clk) begin
    if (reset) begin
      q_valid <= 1'b0;
    end else begin
      q_valid <= m_move | (q_valid & ~q_consume);
    end
  end

  logic q_clk;

  lcu_clkgate u_q_gate (
    .clk       (clk),
    .enable    (m_move),
    .scan_en   (scan_en),
    .gated_clk (q_clk)
  );

  // A decoded index of 96 or above, possible only after a double error, pushes nothing
  always_ff @(posedge q_clk) begin
    q_index[0] <= decoded[0][WB_IDX +: 7];
    q_index[1] <= decoded[1][WB_IDX +: 7];
    q_data[0]  <= decoded[0][WB_DATA +: 64];
    q_data[1]  <= decoded[1][WB_DATA +: 64];
    q_push[0]  <= m_live[0] & (decoded[0][WB_IDX +: 7] < 7'd96);
    q_push[1]  <= m_live[1] & (decoded[1][WB_IDX +: 7] < 7'd96);
    q_slots    <= m_slots;
  end

  // ----------------------------------------------------------------------------
  // Bank write queues toward the committed state
  // ----------------------------------------------------------------------------

  always_comb begin
    written_bank = '0;
    for (int bank_index = 0; bank_index < 2; bank_index++) begin
      for (int address = 0; address < REG_COUNT / 2; address++) begin
        if (state_write[bank_index] & (state_write_address[bank_index] == address[5:0])) begin
          written_bank[2*address + bank_index] = 1'b1;
        end
      end
    end
  end

  for (genvar bank_index = 0; bank_index < 2; bank_index++) begin : g_bank
    logic [5:0]  entry_address [BANK_DEPTH];
    logic [63:0] entry_data    [BANK_DEPTH];
    logic [1:0]  read_pointer;
    logic [1:0]  write_pointer;
    logic [2:0]  pushes;
    logic        first_slot;
    logic        second;

    assign bank_empty[bank_index]          = bank_count[bank_index] == 3'd0;
    assign state_write[bank_index]         = ~bank_empty[bank_index] & ~reset;
    assign state_write_address[bank_index] = entry_address[read_pointer];
    assign state_write_data[bank_index]    = entry_data[read_pointer];

    // Slot 1 is newer, so it enters first
    assign pushes     = q_consume ? bank_pushes[bank_index] : 3'd0;
    assign first_slot = q_push[1] & (q_index[1][0] == bank_index[0]);
    assign second     = pushes == 3'd2;

    assign bank_count_next[bank_index] = bank_count[bank_index] + pushes - {2'd0, ~bank_empty[bank_index]};

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_count[bank_index] <= 3'd0;
        read_pointer           <= 2'd0;
        write_pointer          <= 2'd0;
      end else begin
        bank_count[bank_index] <= bank_count_next[bank_index];
        read_pointer           <= read_pointer + {1'b0, ~bank_empty[bank_index]};
        write_pointer          <= write_pointer + pushes[1:0];
      end
    end

    for (genvar entry = 0; entry < BANK_DEPTH; entry++) begin : g_entry
      logic        load_first;
      logic        load_second;
      logic        entry_clk;
      logic [5:0]  address;
      logic [63:0] data;

      assign load_first  = (pushes != 3'd0) & (write_pointer == entry[1:0]);
      assign load_second = second & (write_pointer + 2'd1 == entry[1:0]);

      lcu_clkgate u_gate (
        .clk       (clk),
        .enable    (load_first | load_second),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      // The second push of a cycle is always slot 0
      always_ff @(posedge entry_clk) begin
        if (load_first & first_slot) begin
          address <= q_index[1][6:1];
          data    <= q_data[1];
        end else begin
          address <= q_index[0][6:1];
          data    <= q_data[0];
        end
      end

      assign entry_address[entry] = address;
      assign entry_data[entry]    = data;
    end
  end

  // ----------------------------------------------------------------------------
  // Bank choice of the next read
  // ----------------------------------------------------------------------------

  // Writes in flight to a bank are those in its queue, in Q and in M, and the
  // waiting writes are the live slots of the unread entries. The choice for
  // each possible content of M is made a cycle ahead, because the read path
  // from M's registers to the next pick is the longest in the block.
  function automatic logic [5:0] bank_writes(input logic [REG_COUNT-1:0] mask, input int bank_index);
    bank_writes = '0;
    for (int address = 0; address < REG_COUNT / 2; address++) begin
      bank_writes = bank_writes + {5'd0, mask[2*address + bank_index]};
    end
  endfunction

  // A bank with four writes in flight yields to one with fewer, then the bank
  // with more waiting writes is read, then the one with fewer in flight
  function automatic logic choose_odd(input logic [1:0][2:0] flight_base, input logic [1:0][5:0] waiting_base,
                                      input logic first, input logic [1:0][1:0] slots);
    logic [1:0][3:0] flight;
    logic [1:0][5:0] waiting;

    for (int bank_index = 0; bank_index < 2; bank_index++) begin
      flight[bank_index]  = {1'b0, flight_base[bank_index]} + {2'd0, slots[bank_index]};
      waiting[bank_index] = waiting_base[bank_index] - (first ? {4'd0, slots[bank_index]} : 6'd0);
    end

    if ((flight[0] >= 4'd4) != (flight[1] >= 4'd4)) begin
      choose_odd = flight[0] >= 4'd4;
    end else if (waiting[0] != waiting[1]) begin
      choose_odd = waiting[1] > waiting[0];
    end else begin
      choose_odd = flight[0] > flight[1];
    end
  endfunction

  logic [1:0][5:0] waiting_reads;
  logic [1:0][5:0] waiting_next;
  logic [1:0][5:0] queue_waiting;
  logic [1:0][2:0] flight_next;
  logic            q_valid_next;
  logic [1:0][1:0] q_slots_next;
  logic [17:0]     prefer_odd_next;
  logic [17:0]     prefer_odd_table;

  assign q_valid_next = m_move | (q_valid & ~q_consume);
  assign q_slots_next = m_move ? m_slots : q_slots;

  for (genvar bank_index = 0; bank_index < 2; bank_index++) begin : g_flight
    assign flight_next[bank_index] = bank_count_next[bank_index]
                                   + (q_valid_next ? {1'b0, q_slots_next[bank_index]} : 3'd0);

    always_comb begin
      if (start_commit) begin
        waiting_next[bank_index] = bank_writes(written_closing, bank_index);
      end else if (start_queued) begin
        waiting_next[bank_index] = queue_waiting[bank_index];
      end else if (m_first) begin
        waiting_next[bank_index] = waiting_reads[bank_index] - {4'd0, m_slots[bank_index]};
      end else begin
        waiting_next[bank_index] = waiting_reads[bank_index];
      end
    end
  end

  // Table index: M's first cycle, then M's slots in the even and the odd bank
  for (genvar first = 0; first < 2; first++) begin : g_first
    for (genvar even = 0; even < 3; even++) begin : g_even
      for (genvar odd = 0; odd < 3; odd++) begin : g_odd
        assign prefer_odd_next[9*first + 3*even + odd] = choose_odd(flight_next, waiting_next, first[0],
                                                                    {odd[1:0], even[1:0]});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting_reads    <= '0;
      prefer_odd_table <= '0;
    end else begin
      waiting_reads    <= waiting_next;
      prefer_odd_table <= prefer_odd_next;
    end

    if (commit) begin
      queue_waiting[0] <= bank_writes(written_closing, 0);
      queue_waiting[1] <= bank_writes(written_closing, 1);
    end
  end

  logic [4:0] table_index;

  assign table_index = (m_first ? 5'd9 : 5'd0) + {2'd0, m_slots[0], 1'b0} + {3'd0, m_slots[0]} + {3'd0, m_slots[1]};
  assign prefer_odd  = prefer_odd_table[table_index];

  // ----------------------------------------------------------------------------
  // Log room after this cycle
  // ----------------------------------------------------------------------------

  logic [7:0] free_next;
  logic [7:0] used_if_keep;
  logic [7:0] used_if_pop;

  assign free_next    = pass_end ? run_end : free;
  assign used_if_keep = (rollback ? committed_end : alloc) - free_next;
  assign used_if_pop  = alloc + {7'd0, |head_writeback_enable} - free_next;

  assign log_room_if_keep = used_if_keep < 8'd128;
  assign log_room_if_pop  = used_if_pop < 8'd128;

endmodule
