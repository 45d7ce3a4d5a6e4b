// ----------------------------------------------------------------------------
// lcu_delay_flag.sv : flag delay toward the trailing core
// ----------------------------------------------------------------------------

module lcu_delay_flag
  import lcu_pkg::*;
#(
  parameter int   DEPTH       = STAGGER,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic set_all,
  input  logic in_flag,
  output logic out_flag
);

  logic [DEPTH:0] stage;

  assign stage[0] = in_flag;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage[DEPTH:1] <= {DEPTH{RESET_VALUE}};
    end else if (set_all) begin
      stage[DEPTH:1] <= '1;
    end else begin
      stage[DEPTH:1] <= stage[DEPTH-1:0];
    end
  end

  assign out_flag = stage[DEPTH];

endmodule
