// ----------------------------------------------------------------------------
// lcu_compare.sv : field compare with two-rail reduction
// ----------------------------------------------------------------------------

module lcu_compare
  import lcu_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  input  logic                      lead_valid,
  input  logic [BUNDLE_WIDTH-1:0]   lead_data,
  input  logic                      trail_valid,
  input  logic [BUNDLE_WIDTH-1:0]   trail_data,

  input  logic                      inject,
  input  logic [PAYLOAD_FIELDS-1:0] inj_mask,
  input  logic [4:0]                inj_bit,

  output logic                      result_valid,
  output logic                      result_injected,
  output logic [FIELD_COUNT-1:0]    result_mismatch
);

  // Four tree levels ahead of the operand register
  localparam int GROUP_BITS = 16;

  logic [31:0]            inj_select;
  logic [FIELD_COUNT-1:0] field_next0;
  logic [FIELD_COUNT-1:0] field_next1;
  logic [FIELD_COUNT-1:0] field_rail0;
  logic [FIELD_COUNT-1:0] field_rail1;
  logic                   valid_rail0;
  logic                   valid_rail1;
  logic                   operand_valid;
  logic                   operand_injected;

  assign inj_select = 32'd1 << inj_bit;

  // ----------------------------------------------------------------------------
  // Payload fields
  // ----------------------------------------------------------------------------

  for (genvar field = F_PC0; field <= F_FLAGS; field++) begin : g_field

    localparam int LSB    = field_lsb(field);
    localparam int WIDTH  = field_width(field);
    localparam int GROUPS = (WIDTH + GROUP_BITS - 1) / GROUP_BITS;

    logic [WIDTH-1:0]  lead_operand;
    logic [WIDTH-1:0]  trail_masked;
    logic [WIDTH-1:0]  trail_rail;
    logic [WIDTH-1:0]  flip;
    logic [GROUPS-1:0] group_next0;
    logic [GROUPS-1:0] group_next1;
    logic [GROUPS-1:0] group_rail0;
    logic [GROUPS-1:0] group_rail1;

    // Masking by valid and by the field enable
    if (field_has_enable(field)) begin : g_enable
      logic lead_keep;
      logic trail_keep;

      assign lead_keep    = lead_valid & lead_data[LSB];
      assign trail_keep   = trail_valid & trail_data[LSB];
      assign lead_operand = {lead_data[LSB+WIDTH-1:LSB+1] & {(WIDTH-1){lead_keep}}, lead_keep};
      assign trail_masked = {trail_data[LSB+WIDTH-1:LSB+1] & {(WIDTH-1){trail_keep}}, trail_keep};
    end else begin : g_plain
      assign lead_operand = lead_data[LSB+:WIDTH] & {WIDTH{lead_valid}};
      assign trail_masked = trail_data[LSB+:WIDTH] & {WIDTH{trail_valid}};
    end

    // Injection and the trailing rail
    assign flip       = WIDTH'(inj_select & {32{inject & inj_mask[field]}});
    assign trail_rail = ~(trail_masked ^ flip);

    // First levels, operand cycle
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      localparam int GROUP_LSB   = group * GROUP_BITS;
      localparam int GROUP_WIDTH = (WIDTH - GROUP_LSB < GROUP_BITS) ? WIDTH - GROUP_LSB : GROUP_BITS;

      lcu_trc_tree #(.WIDTH(GROUP_WIDTH)) u_tree (
        .in0 (lead_operand[GROUP_LSB+:GROUP_WIDTH]),
        .in1 (trail_rail[GROUP_LSB+:GROUP_WIDTH]),
        .z0  (group_next0[group]),
        .z1  (group_next1[group])
      );
    end

    always_ff @(posedge clk) begin
      group_rail0 <= group_next0;
      group_rail1 <= group_next1;
    end

    // Remaining levels, next cycle
    lcu_trc_tree #(.WIDTH(GROUPS)) u_tree (
      .in0 (group_rail0),
      .in1 (group_rail1),
      .z0  (field_next0[field]),
      .z1  (field_next1[field])
    );

  end

  // ----------------------------------------------------------------------------
  // Valid field and result tags
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    valid_rail0 <= lead_valid;
    valid_rail1 <= ~trail_valid;
  end

  assign field_next0[F_VALID] = valid_rail0;
  assign field_next1[F_VALID] = valid_rail1;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid    <= 1'b0;
      operand_injected <= 1'b0;
      result_valid     <= 1'b0;
      result_injected  <= 1'b0;
    end else begin
      operand_valid    <= lead_valid | trail_valid | inject;
      operand_injected <= inject;
      result_valid     <= operand_valid;
      result_injected  <= operand_injected;
    end
  end

  // ----------------------------------------------------------------------------
  // Field pair register
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    field_rail0 <= field_next0;
    field_rail1 <= field_next1;
  end

  // Equal rails mark a mismatching field
  assign result_mismatch = ~(field_rail0 ^ field_rail1);

endmodule
