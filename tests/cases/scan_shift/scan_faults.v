// Three short chains: chain 0 is sound, chain 1 has a flop without scan_en, chain 2 a flop behind a gate that test_mode does not open
module scan_faults (clk, scan_en, test_mode, data, scan_in, scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input data;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire in0;
 wire a_qn;
 wire b_qn;
 wire b_inverted;
 wire c_qn;
 wire d_qn;
 wire e_qn;
 wire f_qn;
 wire g_qn;
 wire gated_clk;

 HB1xp67_ASAP7_75t_R hold0 (.A(scan_in[0]), .Y(in0));
 SDFHx1_ASAP7_75t_R a (.CLK(clk), .D(data), .SE(scan_en), .SI(in0), .QN(a_qn));
 SDFHx1_ASAP7_75t_L b (.CLK(clk), .D(a_qn), .SE(scan_en), .SI(a_qn), .QN(b_qn));
 INVx1_ASAP7_75t_R invert0 (.A(b_qn), .Y(b_inverted));
 SDFHx2_ASAP7_75t_SL c (.CLK(clk), .D(data), .SE(scan_en), .SI(b_inverted), .QN(c_qn));
 BUFx2_ASAP7_75t_R out0 (.A(c_qn), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R d (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[1]), .QN(d_qn));
 SDFHx1_ASAP7_75t_R e (.CLK(clk), .D(data), .SE(1'b0), .SI(d_qn), .QN(e_qn));
 BUFx2_ASAP7_75t_R out1 (.A(e_qn), .Y(scan_out[1]));

 ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(1'b0), .SE(1'b0), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R f (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[2]), .QN(f_qn));
 SDFHx1_ASAP7_75t_R g (.CLK(gated_clk), .D(data), .SE(scan_en), .SI(f_qn), .QN(g_qn));
 BUFx2_ASAP7_75t_R out2 (.A(g_qn), .Y(scan_out[2]));
endmodule
