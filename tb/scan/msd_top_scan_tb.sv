// Scan shift through the eight chains of a top netlist
`timescale 1ns/1ps
module msd_top_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 16384;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Both shift clocks come from one tester edge. Functional inputs are
  // left open: with scan_en high every scan flop takes SI.
  msd_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (clk),
    .reg_rst_n (reg_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #5 clk = ~clk;

  int length [CHAINS];
  int inverting [CHAINS];
  bit pattern [CHAINS][2*MAX_LENGTH];
  int errors [CHAINS];
  int checked [CHAINS];
  int cycles;
  int total_errors;
  int seed;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value)) $fatal(1, "no length for chain %0d", c);
      length[c] = value;
      if (!$value$plusargs($sformatf("inverting%0d=%%d", c), value)) $fatal(1, "no parity for chain %0d", c);
      inverting[c] = value;
      if (length[c] < 1 || length[c] > MAX_LENGTH) $fatal(1, "chain %0d length %0d out of range", c, length[c]);
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    // Two lengths of the longest chain in random bits
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      cycles = length[c] > cycles ? length[c] : cycles;
      errors[c] = 0;
      checked[c] = 0;
    end
    cycles = 2 * cycles;
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < cycles; k++) begin
        pattern[c][k] = 1'($random(seed));
      end
    end

    // Bit k goes in before rising edge k, and after edge k the chain end
    // shows bit k - length + 1, inverted once per inverting flop
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        int source;
        source = k - length[c];
        if (source >= 0) begin
          checked[c]++;
          if (scan_out[c] !== (pattern[c][source] ^ inverting[c][0])) begin
            if (errors[c] < 5) $display("chain %0d: bit %0d came out as %b, expected %b", c, source, scan_out[c], pattern[c][source] ^ inverting[c][0]);
            errors[c]++;
          end
        end
        scan_in[c] = pattern[c][k];
      end
    end

    total_errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", c, length[c], checked[c], errors[c]);
      total_errors += errors[c];
      if (checked[c] < length[c]) total_errors++;
    end
    if (total_errors == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
