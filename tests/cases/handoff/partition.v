module handoff_group (clk);
  input clk;

  fakeregfile_128x64 \g_column[0].u_fifo  (.clk(clk));
  fakeregfile_128x64 \g_column[1].u_fifo  (.clk(clk));
  fakeram7_256x32 u_table (.clk(clk));
endmodule
