// Constant-coefficient product as the sum or difference of two shifted terms
module msd_coef_product #(
  parameter int IN_W  = 11,
  parameter int OUT_W = 18
) (
  input  logic signed [IN_W-1:0]  x,
  input  logic signed [IN_W+1:0]  x3,
  input  logic [10:0]             code,
  output logic signed [OUT_W-1:0] product
);

  logic signed [OUT_W-1:0] x_wide;
  logic signed [OUT_W-1:0] x3_wide;
  logic signed [OUT_W-1:0] p_term;
  logic signed [OUT_W-1:0] n_term;
  logic                    negate;

  assign x_wide = OUT_W'(x);
  assign x3_wide = OUT_W'(x3);
  assign negate = code[10];

  // selected terms, zero when disabled
  always_comb begin
    p_term = '0;
    n_term = '0;
    if (code[4]) begin
      p_term = (code[3] ? x3_wide : x_wide) <<< code[2:0];
    end
    if (code[9]) begin
      n_term = (code[8] ? x3_wide : x_wide) <<< code[7:5];
    end
  end

  assign product = p_term + (n_term ^ {OUT_W{negate}}) + OUT_W'(negate);

endmodule
