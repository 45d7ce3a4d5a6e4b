// ----------------------------------------------------------------------------
// lcu_cstate.sv : committed state, resume registers and restore beats
// ----------------------------------------------------------------------------

module lcu_cstate
  import lcu_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   init_write,
  input  logic [5:0]             init_index,
  input  logic [1:0]             state_write,
  input  logic [1:0][5:0]        state_write_address,
  input  logic [1:0][63:0]       state_write_data,
  input  logic [REG_COUNT-1:0]   pending,

  input  logic                   pop,
  input  logic [PC_WIDTH-1:0]    head_pc1,
  input  logic [FLAGS_WIDTH-1:0] head_flags,
  input  logic                   fix,
  input  logic                   commit,
  input  logic [SEQ_WIDTH-1:0]   commit_size,
  input  logic                   rollback,
  input  logic                   restore,

  output logic                   lead_rs_valid,
  output logic                   lead_rs_last,
  output logic [6:0]             lead_rs_idx0,
  output logic [63:0]            lead_rs_data0,
  output logic [6:0]             lead_rs_idx1,
  output logic [63:0]            lead_rs_data1,

  output logic                   beats_done,
  output logic                   restore_parity_error
);

  localparam int BANK_REGS   = REG_COUNT / 2;
  localparam int RESUME_BITS = PC_WIDTH + FLAGS_WIDTH;

  // ----------------------------------------------------------------------------
  // Resume PC and status
  // ----------------------------------------------------------------------------

  logic [RESUME_BITS-1:0] last_popped;
  logic [RESUME_BITS-1:0] closing_resume;
  logic [PC_WIDTH-1:0]    resume_pc;
  logic [FLAGS_WIDTH-1:0] resume_status;
  logic                   resume_pc_parity;
  logic                   resume_status_parity;
  logic [31:0]            resume_count;
  logic [31:0]            resume_count_next;

  logic last_clk;
  logic closing_clk;

  lcu_clkgate u_last_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (last_clk)
  );

  lcu_clkgate u_closing_gate (
    .clk       (clk),
    .enable    (fix),
    .scan_en   (scan_en),
    .gated_clk (closing_clk)
  );

  always_ff @(posedge last_clk) begin
    last_popped <= {head_flags, head_pc1};
  end

  always_ff @(posedge closing_clk) begin
    closing_resume <= last_popped;
  end

  // The resume count is the number of bundles committed since the reset, and a
  // restore continues the numbering from it
  assign resume_count_next = resume_count + {{(32-SEQ_WIDTH){1'b0}}, commit_size};

  always_ff @(posedge clk) begin
    if (reset) begin
      resume_pc            <= '0;
      resume_status        <= '0;
      resume_count         <= 32'd0;
      resume_pc_parity     <= 1'b0;
      resume_status_parity <= 1'b0;
    end else if (commit) begin
      resume_pc            <= closing_resume[PC_WIDTH-1:0];
      resume_status        <= closing_resume[RESUME_BITS-1:PC_WIDTH];
      resume_count         <= resume_count_next;
      resume_pc_parity     <= ^closing_resume[PC_WIDTH-1:0];
      resume_status_parity <= ^{resume_count_next, closing_resume[RESUME_BITS-1:PC_WIDTH]};
    end
  end

  // ----------------------------------------------------------------------------
  // Committed-state macros and parity
  // ----------------------------------------------------------------------------

  // The parity bits are one packed vector, so that synthesis and the
  // sign-off command name each bit alike; as an unpacked array, synthesis
  // widened it into one memory word and named the second bank's bits after
  // the first
  logic [1:0][BANK_REGS-1:0] parity;
  logic [1:0][63:0]     read_data;
  logic [1:0]           pick_found;
  logic [1:0][5:0]      pick_address;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        write;
    logic [5:0]  write_address;
    logic [63:0] write_data;

    assign write         = init_write | state_write[bank];
    assign write_address = init_write ? init_index : state_write_address[bank];
    assign write_data    = init_write ? 64'd0 : state_write_data[bank];

    always_ff @(posedge clk) begin
      if (write) begin
        parity[bank][write_address] <= ^write_data;
      end
    end

    if (bank == 0) begin : g_macro
      lcu_sram_64x64 u_cs_even (
        .clk           (clk),
        .read_enable   (restore & pick_found[bank]),
        .read_address  (pick_address[bank]),
        .read_data     (read_data[bank]),
        .write_enable  (write),
        .write_address (write_address),
        .write_data    (write_data)
      );
    end else begin : g_macro
      lcu_sram_64x64 u_cs_odd (
        .clk           (clk),
        .read_enable   (restore & pick_found[bank]),
        .read_address  (pick_address[bank]),
        .read_data     (read_data[bank]),
        .write_enable  (write),
        .write_address (write_address),
        .write_data    (write_data)
      );
    end
  end

  // ----------------------------------------------------------------------------
  // Restore selection
  // ----------------------------------------------------------------------------

  logic [REG_COUNT-1:0] sent;
  logic                 pc_sent;
  logic [1:0]           picked_parity;

  for (genvar bank = 0; bank < 2; bank++) begin : g_pick
    logic [BANK_REGS-1:0] candidate;

    for (genvar address = 0; address < BANK_REGS; address++) begin : g_candidate
      assign candidate[address] = ~pending[2*address + bank] & ~sent[2*address + bank];
    end

    // Lowest register first, in groups of eight with a prefix OR across the groups
    logic [5:0]      group_any;
    logic [5:0]      group_before;
    logic [5:0]      group_first;
    logic [5:0][2:0] group_lowest;

    always_comb begin
      for (int group = 0; group < 6; group++) begin
        group_any[group]    = |candidate[8*group +: 8];
        group_lowest[group] = 3'd0;
        for (int bit_index = 7; bit_index >= 0; bit_index--) begin
          if (candidate[8*group + bit_index]) begin
            group_lowest[group] = bit_index[2:0];
          end
        end
      end

      group_before = {group_any[4:0], 1'b0};
      group_before = group_before | (group_before << 1);
      group_before = group_before | (group_before << 2);
      group_before = group_before | (group_before << 4);
      group_first = group_any & ~group_before;

      pick_address[bank] = 6'd0;
      for (int group = 0; group < 6; group++) begin
        pick_address[bank] = pick_address[bank] | ({6{group_first[group]}} & {group[2:0], group_lowest[group]});
      end
    end

    assign pick_found[bank] = |group_any;

    assign picked_parity[bank] = parity[bank][pick_address[bank]];
  end

  logic issue_registers;
  logic issue_pc;

  assign issue_registers = restore & |pick_found;
  assign issue_pc        = restore & &sent & ~pc_sent;

  always_ff @(posedge clk) begin
    for (int address = 0; address < BANK_REGS; address++) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (reset | rollback) begin
          sent[2*address + bank] <= 1'b0;
        end else if (issue_registers & pick_found[bank] & (pick_address[bank] == address[5:0])) begin
          sent[2*address + bank] <= 1'b1;
        end
      end
    end

    if (reset | rollback) begin
      pc_sent <= 1'b0;
    end else if (issue_pc) begin
      pc_sent <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Beat stage and leading output registers
  // ----------------------------------------------------------------------------

  logic            beat_valid;
  logic            beat_pc;
  logic [1:0]      beat_found;
  logic [1:0][5:0] beat_address;
  logic [1:0]      beat_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_pc    <= 1'b0;
      beat_found <= 2'b00;
    end else begin
      beat_valid <= issue_registers | issue_pc;
      beat_pc    <= issue_pc;
      beat_found <= pick_found & {2{issue_registers}};
    end

    beat_address <= pick_address;
    beat_parity  <= picked_parity;
  end

  logic [1:0] parity_fail;
  logic       resume_fail;

  assign parity_fail[0] = beat_found[0] & (^read_data[0] ^ beat_parity[0]);
  assign parity_fail[1] = beat_found[1] & (^read_data[1] ^ beat_parity[1]);
  assign resume_fail    = beat_pc & ((^resume_pc ^ resume_pc_parity)
                                   | (^{resume_count, resume_status} ^ resume_status_parity));

  assign restore_parity_error = |parity_fail | resume_fail;

  always_ff @(posedge clk) begin
    lead_rs_valid <= beat_valid & ~reset;
    lead_rs_last  <= beat_pc & ~reset;

    if (reset | ~beat_valid) begin
      lead_rs_idx0  <= '0;
      lead_rs_data0 <= '0;
      lead_rs_idx1  <= '0;
      lead_rs_data1 <= '0;
    end else if (beat_pc) begin
      lead_rs_idx0  <= 7'd96;
      lead_rs_data0 <= resume_pc;
      lead_rs_idx1  <= 7'd97;
      lead_rs_data1 <= {resume_count, resume_status};
    end else begin
      lead_rs_idx0  <= beat_found[0] ? {beat_address[0], 1'b0} : 7'd127;
      lead_rs_data0 <= beat_found[0] ? read_data[0] : 64'd0;
      lead_rs_idx1  <= beat_found[1] ? {beat_address[1], 1'b1} : 7'd127;
      lead_rs_data1 <= beat_found[1] ? read_data[1] : 64'd0;
    end

    if (reset | rollback) begin
      beats_done <= 1'b0;
    end else if (beat_pc) begin
      beats_done <= 1'b1;
    end
  end

endmodule
