// Four-state model of the integrated clock gating cell
module ICGx1_ASAP7_75t_R (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;

  reg enable_latched;

  // Transparent while the clock is low. An unknown clock keeps the old value,
  // and an unknown enable reaches the output while the clock is high.
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
