// Bus launch registers of the reference trunk, one lane per bank.
//
// A lane carries the row that its bank read in the previous cycle. Lane
// valid is an ungated register that clears in every cycle without a read,
// while list, row and samples sit behind the lane's clock gate and hold, so
// a held lane never looks like a fresh row.
module msd_trunk (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                window_load_start,
  input  logic [11:0]         read_valid,
  input  logic [11:0]         read_list,
  input  logic [11:0][6:0]    read_row,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0][127:0]  bank_rdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [11:0]         lane_valid,
  output logic [11:0]         lane_list,
  output logic [11:0][6:0]    lane_row,
  output logic [11:0][119:0]  lane_data
);

  // The checks start once a reset has been seen, because before it the
  // registers they read may hold any value
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  logic [11:0]        valid_q;
  logic [11:0]        list_q;
  logic [11:0][6:0]   row_q;
  logic [11:0][119:0] data_q;
  logic [11:0]        read_valid_previous_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else if (window_load_start) begin
      valid_q <= '0;
    end else begin
      valid_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_valid_previous_q <= read_valid;
  end

  for (genvar b = 0; b < 12; b++) begin : g_lane
    logic         gate_enable;
    logic         gclk;
    logic         lane_list_q;
    logic [6:0]   lane_row_q;
    logic [119:0] lane_data_q;

    assign gate_enable = read_valid[b] | rst;

    msd_cgate u_gate (
      .clk     (clk),
      .en      (gate_enable),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    // The lane is stored inverted. The library's flops have only an
    // inverting output, so the taps are then driven by the flop itself and
    // not by one inverter that all twelve taps share across the die.
    always_ff @(posedge gclk) begin
      lane_list_q <= ~read_list[b];
      lane_row_q <= ~read_row[b];
      lane_data_q <= ~bank_rdata[b][119:0];
    end

    assign list_q[b] = ~lane_list_q;
    assign row_q[b] = ~lane_row_q;
    assign data_q[b] = ~lane_data_q;

    // lane valid only after a read
    always_ff @(posedge clk) begin
      if (~rst & checks_armed & valid_q[b]) begin
        lane_valid_follows_read : assert (read_valid_previous_q[b]);
      end
    end
  end

  assign lane_valid = valid_q;
  assign lane_list = list_q;
  assign lane_row = row_q;
  assign lane_data = data_q;

endmodule
