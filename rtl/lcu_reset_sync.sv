// ----------------------------------------------------------------------------
// lcu_reset_sync.sv : reset synchroniser with test bypass
// ----------------------------------------------------------------------------

module lcu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // Scan controls the reset pin directly in test mode
  assign reset = test_mode ? ~rst_n : ~stage2;

endmodule
