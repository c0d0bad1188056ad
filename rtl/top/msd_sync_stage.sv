// One stage of a port's close synchroniser, kept apart from every other flop
module msd_sync_stage (
  input  logic clk,
  input  logic d,
  output logic stage_q
);

  // Each stage has its own keep, so that synthesis neither merges the
  // stages of one pin nor joins one with another synchroniser.
  (* keep *)
  always_ff @(posedge clk) begin
    stage_q <= d;
  end

endmodule
