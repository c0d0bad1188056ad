// Clock gate wrapper around the kit's integrated clock gating cell
module msd_cgate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
