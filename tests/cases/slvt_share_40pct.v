// ten standard cells, four of them SLVT, and one tap cell that is not counted
module slvt_share_case (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7, n8, y_n;

  TAPCELL_ASAP7_75t_L tap0 ();
  NAND2xp5_ASAP7_75t_L u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  NOR2xp33_ASAP7_75t_L u3 (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_SL u4 (.A(n3), .Y(n4));
  AND2x2_ASAP7_75t_R u5 (.A(n4), .B(b), .Y(n5));
  XOR2xp5_ASAP7_75t_SL u6 (.A(n5), .B(n1), .Y(n6));
  INVx2_ASAP7_75t_L u7 (.A(n6), .Y(n7));
  OR2x2_ASAP7_75t_L u8 (.A(n7), .B(n3), .Y(n8));
  DFFHQNx1_ASAP7_75t_SL u9 (.CLK(clk), .D(n8), .QN(y_n));
  INVx1_ASAP7_75t_L u10 (.A(y_n), .Y(y));
endmodule
