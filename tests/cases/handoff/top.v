module handoff_top (clk);
  input clk;

  handoff_group u_group0 (.clk(clk));
  handoff_group u_group1 (.clk(clk));
endmodule
