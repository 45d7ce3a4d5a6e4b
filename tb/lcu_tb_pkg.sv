// ----------------------------------------------------------------------------
// lcu_tb_pkg.sv : testbench cycle count and macro fault list
// ----------------------------------------------------------------------------

package lcu_tb_pkg;

  // Core cycle being driven, set just after each core_clk edge
  longint core_cycle;

  // Pending upsets of macro words, applied after the writes of the edge that
  // ends flip_cycle[i]
  string       flip_tag[$];
  int unsigned flip_address[$];
  logic [63:0] flip_mask[$];
  longint      flip_cycle[$];

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage
