// ----------------------------------------------------------------------------
// lcu_trc.sv : two-rail checker cell
// ----------------------------------------------------------------------------

module lcu_trc (
  input  logic a0,
  input  logic a1,
  input  logic b0,
  input  logic b1,
  output logic z0,
  output logic z1
);

  // Kit cells by name, so that synthesis cannot merge the two rails
  (* keep *)
  AO22x1_ASAP7_75t_R u_rail0 (
    .A1 (a0),
    .A2 (b0),
    .B1 (a1),
    .B2 (b1),
    .Y  (z0)
  );

  (* keep *)
  AO22x1_ASAP7_75t_R u_rail1 (
    .A1 (a0),
    .A2 (b1),
    .B1 (a1),
    .B2 (b0),
    .Y  (z1)
  );

endmodule
