// Tile with one gated flop of five
module msd_tile (clk, en, a, y);
  input clk;
  input en;
  input a;
  output y;
  wire gclk;
  wire clk_buffered;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(en), .SE(1'b0), .GCLK(gclk));
  BUFx2_ASAP7_75t_L u_clock_buffer (.A(clk), .Y(clk_buffered));
  DFFHQNx1_ASAP7_75t_L u_flop_0 (.CLK(gclk), .D(a), .QN(n1));
  DFFHQNx1_ASAP7_75t_L u_flop_1 (.CLK(clk_buffered), .D(n1), .QN(n2));
  DFFHQNx1_ASAP7_75t_L u_flop_2 (.CLK(clk_buffered), .D(n2), .QN(n3));
  DFFHQNx1_ASAP7_75t_L u_flop_3 (.CLK(clk), .D(n3), .QN(n4));
  DFFHQNx1_ASAP7_75t_L u_flop_4 (.CLK(clk), .D(n4), .QN(y));
endmodule
