// ----------------------------------------------------------------------------
// lcu_ingress.sv : ingress registers and leading skid FIFO
// ----------------------------------------------------------------------------

module lcu_ingress
  import lcu_pkg::*;
#(
  parameter int HEAD_WIDTH = BUNDLE_WIDTH - PC_WIDTH
)
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    lead_rb_valid,
  input  logic [BUNDLE_WIDTH-1:0] lead_rb_data,
  input  logic                    trail_rb_valid,
  input  logic [BUNDLE_WIDTH-1:0] trail_rb_data,

  input  logic                    pop,
  input  logic                    accept,

  output logic                    lin_valid,
  output logic [BUNDLE_WIDTH-1:0] lin_data,
  output logic                    tin_valid,
  output logic [BUNDLE_WIDTH-1:0] tin_data,

  output logic                    head_valid,
  output logic [HEAD_WIDTH-1:0]   head_data,
  output logic [1:0]              head_wb_en,
  output logic [1:0]              head_st_en,
  output logic [1:0]              head_ld_en,
  output logic [1:0]              head_ld_device,
  output logic [1:0][9:0]         head_ld_line,

  output logic                    skid_busy_if_pop,
  output logic                    skid_busy_if_keep,
  output logic                    overflow_if_keep
);

  localparam int DEPTH       = 4;
  localparam int GROUP_WIDTH = 128;
  localparam int GROUPS      = BUNDLE_WIDTH / GROUP_WIDTH;

  // ----------------------------------------------------------------------------
  // Ingress registers
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    lin_valid <= lead_rb_valid & ~reset;
    tin_valid <= trail_rb_valid & ~reset;
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_ingress
    logic                   lead_clk;
    logic                   trail_clk;
    logic [GROUP_WIDTH-1:0] lead_slice;
    logic [GROUP_WIDTH-1:0] trail_slice;

    lcu_clkgate u_lead_gate (
      .clk       (clk),
      .enable    (lead_rb_valid),
      .scan_en   (scan_en),
      .gated_clk (lead_clk)
    );

    lcu_clkgate u_trail_gate (
      .clk       (clk),
      .enable    (trail_rb_valid),
      .scan_en   (scan_en),
      .gated_clk (trail_clk)
    );

    always_ff @(posedge lead_clk) begin
      lead_slice <= lead_rb_data[group*GROUP_WIDTH +: GROUP_WIDTH];
    end

    always_ff @(posedge trail_clk) begin
      trail_slice <= trail_rb_data[group*GROUP_WIDTH +: GROUP_WIDTH];
    end

    assign lin_data[group*GROUP_WIDTH +: GROUP_WIDTH] = lead_slice;
    assign tin_data[group*GROUP_WIDTH +: GROUP_WIDTH] = trail_slice;
  end

  // ----------------------------------------------------------------------------
  // Skid FIFO
  // ----------------------------------------------------------------------------

  // pc0 is only compared, so the FIFO keeps bits above it
  logic [HEAD_WIDTH-1:0] skid_data [DEPTH];
  logic [2:0]            skid_count;
  logic [1:0]            read_pointer;
  logic [1:0]            write_pointer;

  logic skid_empty;
  logic skid_full;
  logic pop_skid;
  logic push;
  logic write;

  assign skid_empty = skid_count == 3'd0;
  assign skid_full  = skid_count == 3'd4;
  assign pop_skid   = pop & ~skid_empty;
  assign push       = lin_valid & accept & ~(pop & skid_empty);

  // A push into a full FIFO is lost unless the head leaves in the same cycle
  assign write = push & (~skid_full | pop_skid);

  always_ff @(posedge clk) begin
    if (reset | ~accept) begin
      skid_count    <= 3'd0;
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
    end else begin
      skid_count    <= skid_count + {2'b0, write} - {2'b0, pop_skid};
      read_pointer  <= read_pointer + {1'b0, pop_skid};
      write_pointer <= write_pointer + {1'b0, write};
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic load;

    assign load = write & (write_pointer == entry[1:0]);

    for (genvar group = 0; group * GROUP_WIDTH < HEAD_WIDTH; group++) begin : g_group
      localparam int LSB   = group * GROUP_WIDTH;
      localparam int WIDTH = (HEAD_WIDTH - LSB < GROUP_WIDTH) ? HEAD_WIDTH - LSB : GROUP_WIDTH;

      logic             entry_clk;
      logic [WIDTH-1:0] slice;

      lcu_clkgate u_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        slice <= lin_data[PC_WIDTH + LSB +: WIDTH];
      end

      assign skid_data[entry][LSB +: WIDTH] = slice;
    end
  end

  // ----------------------------------------------------------------------------
  // Head and occupancy after this cycle
  // ----------------------------------------------------------------------------

  assign head_valid = ~skid_empty | lin_valid;
  assign head_data  = skid_empty ? lin_data[BUNDLE_WIDTH-1:PC_WIDTH] : skid_data[read_pointer];

  assign skid_busy_if_pop  = (skid_count > 3'd1) | (~skid_empty & lin_valid);
  assign skid_busy_if_keep = accept & (~skid_empty | lin_valid);
  assign overflow_if_keep  = accept & lin_valid & skid_full;

  // ----------------------------------------------------------------------------
  // Head fields of the stall loop
  // ----------------------------------------------------------------------------

  // The fields that the pop decision and the stall forecast need are kept in a
  // register that loads the next head's fields, so the loop starts from flops
  // rather than from the head multiplexer. The pop selects between the two
  // candidates at the register.
  localparam int SIDE_WIDTH = 28;

  function automatic logic [SIDE_WIDTH-1:0] side_fields(input logic [HEAD_WIDTH-1:0] bundle);
    logic [LD_WIDTH-1:0] load0;
    logic [LD_WIDTH-1:0] load1;

    load0 = bundle[LD0_LSB-PC_WIDTH +: LD_WIDTH];
    load1 = bundle[LD1_LSB-PC_WIDTH +: LD_WIDTH];
    return {load1[LD_ADDR+6 +: 10], load0[LD_ADDR+6 +: 10],
            load1[LD_ATTR], load0[LD_ATTR],
            load1[LD_EN], load0[LD_EN],
            bundle[ST1_LSB-PC_WIDTH+ST_EN], bundle[ST0_LSB-PC_WIDTH+ST_EN],
            bundle[WB1_LSB-PC_WIDTH+WB_EN], bundle[WB0_LSB-PC_WIDTH+WB_EN]};
  endfunction

  logic [SIDE_WIDTH-1:0] side;
  logic [SIDE_WIDTH-1:0] side_pins;
  logic [SIDE_WIDTH-1:0] side_if_pop;
  logic [SIDE_WIDTH-1:0] side_if_keep;

  assign side_pins = side_fields(lead_rb_data[BUNDLE_WIDTH-1:PC_WIDTH]);

  always_comb begin
    if (skid_empty | ((skid_count == 3'd1) & ~lin_valid)) begin
      side_if_pop = side_pins;
    end else if (skid_count == 3'd1) begin
      side_if_pop = side_fields(lin_data[BUNDLE_WIDTH-1:PC_WIDTH]);
    end else begin
      side_if_pop = side_fields(skid_data[read_pointer + 2'd1]);
    end

    if (~accept | (skid_empty & ~lin_valid)) begin
      side_if_keep = side_pins;
    end else begin
      side_if_keep = side;
    end
  end

  always_ff @(posedge clk) begin
    side <= pop ? side_if_pop : side_if_keep;
  end

  assign head_wb_en        = side[1:0];
  assign head_st_en        = side[3:2];
  assign head_ld_en        = side[5:4];
  assign head_ld_device    = side[7:6];
  assign head_ld_line[0]   = side[17:8];
  assign head_ld_line[1]   = side[27:18];

endmodule
