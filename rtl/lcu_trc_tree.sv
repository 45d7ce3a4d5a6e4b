// ----------------------------------------------------------------------------
// lcu_trc_tree.sv : balanced tree of two-rail checkers
// ----------------------------------------------------------------------------

module lcu_trc_tree #(
  parameter int WIDTH = 2
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  output logic             z0,
  output logic             z1
);

  if (WIDTH == 1) begin : g_leaf

    assign z0 = in0[0];
    assign z1 = in1[0];

  end else begin : g_node

    // Lower half is the largest power of two below WIDTH, which keeps the depth at clog2(WIDTH)
    localparam int LOWER = 1 << ($clog2(WIDTH) - 1);
    localparam int UPPER = WIDTH - LOWER;

    logic lower0;
    logic lower1;
    logic upper0;
    logic upper1;

    lcu_trc_tree #(.WIDTH(LOWER)) u_lower (
      .in0 (in0[LOWER-1:0]),
      .in1 (in1[LOWER-1:0]),
      .z0  (lower0),
      .z1  (lower1)
    );

    lcu_trc_tree #(.WIDTH(UPPER)) u_upper (
      .in0 (in0[WIDTH-1:LOWER]),
      .in1 (in1[WIDTH-1:LOWER]),
      .z0  (upper0),
      .z1  (upper1)
    );

    lcu_trc u_trc (
      .a0 (lower0),
      .a1 (lower1),
      .b0 (upper0),
      .b1 (upper1),
      .z0 (z0),
      .z1 (z1)
    );

  end

endmodule
