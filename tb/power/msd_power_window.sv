// Activity window for power, bound into msd_tb
`timescale 1ns/1ps

module msd_power_window (
  input logic clk,
  input logic ref_valid,
  input logic ref_ready,
  input logic src_valid,
  input logic src_ready,
  input logic cand_valid,
  input logic cand_ready,
  input logic dec_valid,
  input logic dec_ready
);

  // Window marks for the first pass, which runs without a dump
  bit first_seen = 1'b0;

  always @(posedge clk) begin
    if (!first_seen && (ref_valid && ref_ready === 1'b1 || src_valid && src_ready === 1'b1
                        || cand_valid && cand_ready === 1'b1)) begin
      first_seen = 1'b1;
      $display("POWER first_beat_ns %0.3f", $realtime);
    end
    if (dec_valid === 1'b1 && dec_ready) begin
      $display("POWER decision_ns %0.3f", $realtime);
    end
  end

  // Second pass: SAIF of the design from the window's start, and the run ends
  // with the window because the SAIF is only written when the run ends
  string saif_file;
  real from_ns;
  real to_ns;

  initial begin
    if ($value$plusargs("power_saif=%s", saif_file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)
          || to_ns <= from_ns) begin
        $display("ERROR power window: +power_from_ns and +power_to_ns must give a window");
        $display("BENCH FAIL");
        $finish;
      end
      #(from_ns);
      $dumpfile(saif_file);
      $dumpvars(0, msd_tb.dut);
      $display("POWER dump_from_ns %0.3f", $realtime);
      #(to_ns - from_ns);
      $display("POWER dump_to_ns %0.3f", $realtime);
      $finish;
    end
  end

endmodule

bind msd_tb msd_power_window u_power_window (
  .clk        (clk),
  .ref_valid  (ref_valid),
  .ref_ready  (ref_ready),
  .src_valid  (src_valid),
  .src_ready  (src_ready),
  .cand_valid (cand_valid),
  .cand_ready (cand_ready),
  .dec_valid  (dec_valid),
  .dec_ready  (dec_ready)
);
