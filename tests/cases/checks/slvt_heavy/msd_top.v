// Top with two tiles and one LVT buffer
module msd_top (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  BUFx2_ASAP7_75t_L u_buf (.A(a), .Y(n1));
  msd_tile u_tile_0 (.clk(clk), .a(n1), .y(n2));
  msd_tile u_tile_1 (.clk(clk), .a(n2), .y(y));
endmodule
