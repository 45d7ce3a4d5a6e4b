// ------------------------------------------------------------------------------
// lcu_ports.v : ports of a small lcu for the view check
// ------------------------------------------------------------------------------

module lcu (core_clk, rst_n, test_mode, din, dout, alarm_p);
  input        core_clk;
  input        rst_n;
  input        test_mode;
  input  [1:0] din;
  output [1:0] dout;
  output       alarm_p;
endmodule
