// ----------------------------------------------------------------------------
// fakeregfile_64x64.sv : 64x64 register file model with upset hook
// ----------------------------------------------------------------------------

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:63];
  string       path;
  int          upsets [$];
  bit          upsets_known;
  int          upset_next;

  initial begin
    path         = $sformatf("%m");
    upsets_known = 1'b0;
    upset_next   = 0;
  end

  // Read port: old data when the same word is written at the same edge
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  // Write port, then any upset scheduled for the cycle that ends here
  always @(posedge wclk) begin
    logic [63:0] written;
    written = (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    if (wen_in)
      mem[waddr_in] <= written;

    // Own upsets, in cycle order, picked from the list once it has been read
    if (!upsets_known && lcu_tb_pkg::core_cycle >= 0) begin
      for (int i = 0; i < lcu_tb_pkg::flip_tag.size(); i++) begin
        if (lcu_tb_pkg::flip_address[i] < 64 && lcu_tb_pkg::contains(path, lcu_tb_pkg::flip_tag[i]))
          upsets.push_back(i);
      end
      upsets_known = 1'b1;
    end
    while (upset_next < upsets.size() && lcu_tb_pkg::flip_cycle[upsets[upset_next]] < lcu_tb_pkg::core_cycle)
      upset_next++;
    for (int k = upset_next; k < upsets.size(); k++) begin
      int i;
      i = upsets[k];
      if (lcu_tb_pkg::flip_cycle[i] != lcu_tb_pkg::core_cycle)
        break;
      if (wen_in && lcu_tb_pkg::flip_address[i] == 32'(waddr_in))
        mem[waddr_in] <= written ^ lcu_tb_pkg::flip_mask[i];
      else
        mem[lcu_tb_pkg::flip_address[i]] <= mem[lcu_tb_pkg::flip_address[i]] ^ lcu_tb_pkg::flip_mask[i];
    end
  end

endmodule
