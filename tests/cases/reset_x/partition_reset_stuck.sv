// Fault case: the partition's reset pin is stuck inactive, so no flop is ever reset
module partition_reset_stuck;
  initial force group_reset_x_tb.dut.rst_n = 1'b1;
endmodule
