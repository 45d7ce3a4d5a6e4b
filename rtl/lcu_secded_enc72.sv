// ----------------------------------------------------------------------------
// lcu_secded_enc72.sv : (80,72) SEC-DED encoder
// ----------------------------------------------------------------------------

module lcu_secded_enc72
  import lcu_pkg::*;
(
  input  logic [71:0] data,
  output logic [79:0] codeword
);

  localparam int CHECK_BITS = 8;
  localparam int DATA_BITS  = 72;

  localparam logic [72*8-1:0] COLUMNS = secded_columns(CHECK_BITS);

  logic [CHECK_BITS-1:0] check;

  for (genvar row = 0; row < CHECK_BITS; row++) begin : g_check
    localparam logic [DATA_BITS-1:0] MASK = DATA_BITS'(secded_row(COLUMNS, row));

    assign check[row] = ^(data & MASK);
  end

  assign codeword = {check, data};

endmodule
