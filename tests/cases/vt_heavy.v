// Netlist with SLVT on most cells

module zrop (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;

  wire n1;
  wire n2;
  wire n3;
  wire n4;

  NAND2xp33_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u_inv2 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n3), .QN(n4));
  BUFx2_ASAP7_75t_L u_buf (.A(n4), .Y(y));
endmodule
