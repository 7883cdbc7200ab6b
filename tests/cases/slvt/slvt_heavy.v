// Three of eight logic cells are SLVT (37.5%), and the tap cell is not counted
module slvt_heavy (a, b, y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;

 TAPCELL_ASAP7_75t_R tap0 ();
 NAND2xp5_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_SL g3 (.A(n2), .Y(n3));
 INVx1_ASAP7_75t_L g4 (.A(n3), .Y(n4));
 INVx1_ASAP7_75t_L g5 (.A(n4), .Y(n5));
 INVx1_ASAP7_75t_R g6 (.A(n5), .Y(n6));
 INVx1_ASAP7_75t_R g7 (.A(n6), .Y(n7));
 BUFx2_ASAP7_75t_R g8 (.A(n7), .Y(y));
endmodule
