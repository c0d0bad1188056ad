// Four-state netlist run: control outputs known from reset through idle
`timescale 1ns/1ps

module msd_fourstate_tb;

  localparam int RESET_CYCLES = 24;
  localparam int IDLE_CYCLES = 400;
  localparam int CHECK_FROM_RESET_EDGE = 4;
  localparam int REG_CHECK_FROM_RESET_EDGE = 3;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.77;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // Inputs idle, every valid and request low
  logic ref_ready;
  logic src_ready;
  logic cand_ready;
  logic dec_valid;
  logic [63:0] dec_data;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

  msd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .ref_valid(1'b0),
    .ref_ready(ref_ready),
    .ref_data(128'd0),
    .src_valid(1'b0),
    .src_ready(src_ready),
    .src_data(128'd0),
    .cand_valid(1'b0),
    .cand_ready(cand_ready),
    .cand_data(128'd0),
    .dec_valid(dec_valid),
    .dec_ready(1'b1),
    .dec_data(dec_data),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Control outputs checked on every edge of both clocks. A reset pin closes
  // its ports at the second edge of their clock, so each output is checked
  // from a later edge of its own clock on.
  int unknown = 0;
  int checked = 0;
  bit checking = 1'b0;
  bit reg_checking = 1'b0;

  task automatic check_controls(input string clock);
    logic [4:0] controls;
    controls = {ref_ready, src_ready, cand_ready, dec_valid, reg_checking ? reg_ack : 1'b0};
    checked++;
    if ($isunknown(controls)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("ERROR %0.1f ns, %s edge: ref_ready %b src_ready %b cand_ready %b dec_valid %b reg_ack %b",
                 $realtime, clock, ref_ready, src_ready, cand_ready, dec_valid, reg_ack);
      end
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      check_controls("clk");
    end
  end

  always @(posedge reg_clk) begin
    if (checking) begin
      check_controls("reg_clk");
    end
  end

  initial begin
    repeat (REG_CHECK_FROM_RESET_EDGE) @(posedge reg_clk);
    #0.2;
    reg_checking = 1'b1;
  end

  initial begin
    repeat (CHECK_FROM_RESET_EDGE) @(posedge clk);
    #0.2;
    checking = 1'b1;
    repeat (RESET_CYCLES - CHECK_FROM_RESET_EDGE) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    @(posedge reg_clk);
    #1.0;
    reg_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    #0.2;
    $display("after %0d idle cycles: ref_ready %b src_ready %b cand_ready %b dec_valid %b reg_ack %b",
             IDLE_CYCLES, ref_ready, src_ready, cand_ready, dec_valid, reg_ack);
    $display("FIGURE fourstate_checked_edges %0d", checked);
    $display("FIGURE fourstate_unknown_edges %0d", unknown);
    if (unknown == 0 && checked > IDLE_CYCLES) begin
      $display("FOURSTATE PASS");
    end
    else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
