// ----------------------------------------------------------------------------
// lcu_delay.sv : valid and data delay toward the trailing core
// ----------------------------------------------------------------------------

module lcu_delay
  import lcu_pkg::*;
#(
  parameter int DEPTH = STAGGER,
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  localparam int GATE_BITS = 128;
  localparam int GATES     = (WIDTH + GATE_BITS - 1) / GATE_BITS;

  logic [DEPTH:0]            valid;
  logic [DEPTH:0][WIDTH-1:0] data;
  logic                      last_enable;
  logic                      last_keep;

  assign valid[0] = in_valid;
  assign data[0]  = in_data;

  // Valid stages
  always_ff @(posedge clk) begin
    if (reset) begin
      valid[DEPTH:1] <= '0;
    end else begin
      valid[DEPTH:1] <= valid[DEPTH-1:0];
    end
  end

  // Inner data stages, loaded only behind a valid
  for (genvar stage = 1; stage < DEPTH; stage++) begin : g_stage
    for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
      localparam int LSB  = gate * GATE_BITS;
      localparam int BITS = (WIDTH - LSB < GATE_BITS) ? WIDTH - LSB : GATE_BITS;

      logic            gated_clk;
      logic [BITS-1:0] slice;

      lcu_clkgate u_clkgate (
        .clk       (clk),
        .enable    (valid[stage-1]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        slice <= data[stage-1][LSB+:BITS];
      end

      assign data[stage][LSB+:BITS] = slice;
    end
  end

  // Output stage
  // It also loads once after each valid and in every reset cycle, and then takes zero, so that the
  // output data is zero whenever the output valid is low, even after a one-cycle reset in mid-traffic.
  assign last_enable = valid[DEPTH-1] | valid[DEPTH] | reset;
  assign last_keep   = valid[DEPTH-1] & ~reset;

  for (genvar gate = 0; gate < GATES; gate++) begin : g_last
    localparam int LSB  = gate * GATE_BITS;
    localparam int BITS = (WIDTH - LSB < GATE_BITS) ? WIDTH - LSB : GATE_BITS;

    logic            gated_clk;
    logic [BITS-1:0] slice;

    lcu_clkgate u_clkgate (
      .clk       (clk),
      .enable    (last_enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      slice <= data[DEPTH-1][LSB+:BITS] & {BITS{last_keep}};
    end

    assign data[DEPTH][LSB+:BITS] = slice;
  end

  assign out_valid = valid[DEPTH];
  assign out_data  = data[DEPTH];

endmodule
