// ----------------------------------------------------------------------------
// lcu_secded_dec57.sv : (64,57) SEC-DED decoder
// ----------------------------------------------------------------------------

module lcu_secded_dec57
  import lcu_pkg::*;
(
  input  logic [63:0] codeword,
  output logic [56:0] data,
  output logic        single_error,
  output logic        double_error
);

  localparam int CHECK_BITS = 7;
  localparam int DATA_BITS  = 57;

  localparam logic [72*8-1:0] COLUMNS = secded_columns(CHECK_BITS);

  logic [DATA_BITS-1:0]  received;
  logic [CHECK_BITS-1:0] syndrome;
  logic [DATA_BITS-1:0]  data_hit;
  logic [CHECK_BITS-1:0] check_hit;

  assign received = codeword[DATA_BITS-1:0];

  // Syndrome
  for (genvar row = 0; row < CHECK_BITS; row++) begin : g_syndrome
    localparam logic [DATA_BITS-1:0] MASK = DATA_BITS'(secded_row(COLUMNS, row));

    assign syndrome[row]  = codeword[DATA_BITS+row] ^ (^(received & MASK));
    assign check_hit[row] = syndrome == CHECK_BITS'(1 << row);
  end

  // Correction
  for (genvar index = 0; index < DATA_BITS; index++) begin : g_correct
    localparam logic [CHECK_BITS-1:0] COLUMN = COLUMNS[index*8+:CHECK_BITS];

    assign data_hit[index] = syndrome == COLUMN;
  end

  assign data         = received ^ data_hit;
  assign single_error = |data_hit | |check_hit;

  // All 64 odd-weight syndromes are columns, so any even non-zero one is a double error
  assign double_error = |syndrome & ~(^syndrome);

endmodule
