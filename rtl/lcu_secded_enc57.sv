// ----------------------------------------------------------------------------
// lcu_secded_enc57.sv : (64,57) SEC-DED encoder
// ----------------------------------------------------------------------------

module lcu_secded_enc57
  import lcu_pkg::*;
(
  input  logic [56:0] data,
  output logic [63:0] codeword
);

  localparam int CHECK_BITS = 7;
  localparam int DATA_BITS  = 57;

  localparam logic [72*8-1:0] COLUMNS = secded_columns(CHECK_BITS);

  logic [CHECK_BITS-1:0] check;

  for (genvar row = 0; row < CHECK_BITS; row++) begin : g_check
    localparam logic [DATA_BITS-1:0] MASK = DATA_BITS'(secded_row(COLUMNS, row));

    assign check[row] = ^(data & MASK);
  end

  assign codeword = {check, data};

endmodule
