// Tile whose inverter chain is all SLVT
module msd_tile (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  INVx1_ASAP7_75t_SL u_inv_0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv_1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u_inv_2 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n3), .QN(y));
endmodule
