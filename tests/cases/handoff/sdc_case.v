module sdc_case (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_leaf;
  wire d_n;
  wire q_n;

  BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_leaf));
  INVx1_ASAP7_75t_R input_inverter (.A(d), .Y(d_n));
  DFFHQNx1_ASAP7_75t_R capture_reg (.CLK(clk_leaf), .D(d_n), .QN(q_n));
  DFFHQNx1_ASAP7_75t_R launch_reg (.CLK(clk_leaf), .D(q_n), .QN(q));
endmodule
