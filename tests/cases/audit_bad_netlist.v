// Planted faults for the cell-list audit: an xp33 gate, a 333 gate and an SLVT flop
module audit_bad (clk, a, b, c, y, q);
  input clk;
  input a;
  input b;
  input c;
  output y;
  output q;
  wire n1;
  wire n2;
  wire \n3[0] ;

  NAND2xp33_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  AOI333xp33_ASAP7_75t_R u_aoi (.A1(a), .A2(b), .A3(c), .B1(a), .B2(b), .B3(c), .C1(a), .C2(b), .C3(c), .Y(n2));
  OA333x1_ASAP7_75t_L u_oa (.A1(a), .A2(b), .A3(c), .B1(a), .B2(b), .B3(c), .C1(a), .C2(b), .C3(n2), .Y(\n3[0] ));
  INVx2_ASAP7_75t_R u_inv (.A(n1), .Y(y));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(\n3[0] ), .QN(q));
endmodule
