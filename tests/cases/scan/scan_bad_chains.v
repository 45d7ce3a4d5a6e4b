// ----------------------------------------------------------------------------
// scan_bad_chains.v : chains that break the scan rules
// ----------------------------------------------------------------------------

// Chain 3 holds a ring_clk flop and chain 7 ends on a synchroniser first stage.

module lcu (core_clk, ring_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input ring_clk;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;

 SDFHx1_ASAP7_75t_L chain0_a_reg (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_a));
 SDFHx1_ASAP7_75t_L chain0_b_reg (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain0_a), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_L chain1_a_reg (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_a));
 SDFHx1_ASAP7_75t_L chain1_b_reg (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain1_a), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_L chain2_a_reg (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_a));
 SDFHx1_ASAP7_75t_L chain2_b_reg (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain2_a), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_L chain3_a_reg (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_a));
 SDFHx1_ASAP7_75t_L chain3_b_reg (.CLK(ring_clk), .D(1'b0), .SE(scan_en), .SI(chain3_a), .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_L chain4_a_reg (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_a));
 SDFHx1_ASAP7_75t_L chain4_b_reg (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain4_a), .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_L chain5_a_reg (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_a));
 SDFHx1_ASAP7_75t_L chain5_b_reg (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain5_a), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_L chain6_a_reg (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_a));
 SDFHx1_ASAP7_75t_L chain6_b_reg (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain6_a), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_L chain7_a_reg (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_a));
 SDFHx1_ASAP7_75t_L \u_cfg_core.u_sync.meta[0]_reg  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain7_a), .QN(scan_out[7]));
 SDFHx1_ASAP7_75t_L chain8_a_reg (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(chain8_a));
 SDFHx1_ASAP7_75t_L chain8_b_reg (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain8_a), .QN(scan_out[8]));
 SDFHx1_ASAP7_75t_L chain9_a_reg (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(chain9_a));
 SDFHx1_ASAP7_75t_L chain9_b_reg (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain9_a), .QN(scan_out[9]));
 SDFHx1_ASAP7_75t_L chain10_a_reg (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(chain10_a));
 SDFHx1_ASAP7_75t_L chain10_b_reg (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain10_a), .QN(scan_out[10]));
 SDFHx1_ASAP7_75t_L chain11_a_reg (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(chain11_a));
 SDFHx1_ASAP7_75t_L chain11_b_reg (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain11_a), .QN(scan_out[11]));
 SDFHx1_ASAP7_75t_L chain12_a_reg (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .QN(chain12_a));
 SDFHx1_ASAP7_75t_L chain12_b_reg (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain12_a), .QN(scan_out[12]));
 SDFHx1_ASAP7_75t_L chain13_a_reg (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[13]), .QN(chain13_a));
 SDFHx1_ASAP7_75t_L chain13_b_reg (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain13_a), .QN(scan_out[13]));
 SDFHx1_ASAP7_75t_L chain14_a_reg (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[14]), .QN(chain14_a));
 SDFHx1_ASAP7_75t_L chain14_b_reg (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain14_a), .QN(scan_out[14]));
 SDFHx1_ASAP7_75t_L chain15_a_reg (.CLK(ring_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[15]), .QN(chain15_a));
 SDFHx1_ASAP7_75t_L chain15_b_reg (.CLK(ring_clk), .D(1'b0), .SE(scan_en), .SI(chain15_a), .QN(scan_out[15]));
endmodule
