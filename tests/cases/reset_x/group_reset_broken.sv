// Fault case: the reset wire of u_group3 is stuck inactive, so that partition never leaves its unknown state
module group_reset_broken;
  initial force reset_x_tb.dut.u_group3.rst_n = 1'b1;
endmodule
