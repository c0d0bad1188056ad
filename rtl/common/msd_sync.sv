// Two-flop synchroniser
module msd_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q <= d;
    q <= stage_q;
  end

endmodule
