// ----------------------------------------------------------------------------
// lcu_secded_dec72.sv : (80,72) SEC-DED decoder
// ----------------------------------------------------------------------------

module lcu_secded_dec72
  import lcu_pkg::*;
(
  input  logic [79:0] codeword,
  output logic [71:0] data,
  output logic        single_error,
  output logic        double_error
);

  localparam int CHECK_BITS = 8;
  localparam int DATA_BITS  = 72;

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
  assign double_error = |syndrome & ~single_error;

endmodule
