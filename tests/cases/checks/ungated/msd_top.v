// Top whose tiles take the clock straight from the pin
module msd_top (clk, en, a, y);
  input clk;
  input en;
  input a;
  output y;
  wire n1;
  wire n2;
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(a), .QN(n1));
  msd_tile u_tile_0 (.clk(clk), .en(en), .a(n1), .y(n2));
  msd_tile u_tile_1 (.clk(clk), .en(en), .a(n2), .y(y));
endmodule
