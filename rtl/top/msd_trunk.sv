// Bus launch registers of the reference trunk, one lane per bank, and a
// second register stage for each half of the tile row.
//
// A lane carries the row that its bank read in the previous cycle. Lane
// valid is an ungated register that clears in every cycle without a read,
// while list, row and samples sit behind the lane's clock gate and hold, so
// a held lane never looks like a fresh row.
//
// The launch registers stand in the middle of the row, about 650 um of
// routed lane from the end tiles: at SS that took some 1,300 ps, more than
// a cycle (runs/2026-12-25-half-row-trunk.rst). Each half of the row
// (tiles 0 to 5, tiles 6 to 11) therefore takes the lanes from a copy of
// its own, registered one cycle later and placed in the middle of its half.
// A copy's valid follows the launch valid one cycle later, and its list,
// row and samples sit behind a gate that opens only when the launch lane
// holds a fresh row, so the half lanes keep the launch lanes' rule. Every
// row reaches the taps one cycle later than it did with one stage, and the
// fetch's tap select has one stage more to match.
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
  output logic [1:0][11:0]         lane_valid,
  output logic [1:0][11:0]         lane_list,
  output logic [1:0][11:0][6:0]    lane_row,
  output logic [1:0][11:0][119:0]  lane_data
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

  logic [11:0]        valid_previous_q;

  always_ff @(posedge clk) begin
    read_valid_previous_q <= read_valid;
    valid_previous_q <= valid_q;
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

    // The library's flops have only an inverting output, so the launch
    // lane holds the row as read and the half-row copy below takes its
    // inverse straight from the flop, with no inverter between them.
    always_ff @(posedge gclk) begin
      lane_list_q <= read_list[b];
      lane_row_q <= read_row[b];
      lane_data_q <= bank_rdata[b][119:0];
    end

    assign list_q[b] = lane_list_q;
    assign row_q[b] = lane_row_q;
    assign data_q[b] = lane_data_q;

    // lane valid only after a read
    always_ff @(posedge clk) begin
      if (~rst & checks_armed & valid_q[b]) begin
        lane_valid_follows_read : assert (read_valid_previous_q[b]);
      end
    end
  end

  // One copy for each half of the tile row, in the half's middle
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [11:0] half_valid_q;

    // Kept apart, or synthesis merges the two halves' copies into one. It
    // needs no reset of its own, since the launch valid is 0 from the first
    // edge of the reset on, and the reset lasts 16 cycles.
    (* keep *)
    always_ff @(posedge clk) begin
      half_valid_q <= valid_q;
    end

    for (genvar b = 0; b < 12; b++) begin : g_lane
      logic         gate_enable;
      logic         gclk;
      logic         half_list_q;
      logic [6:0]   half_row_q;
      logic [119:0] half_data_q;

      assign gate_enable = valid_q[b] | rst;

      msd_cgate u_gate (
        .clk     (clk),
        .en      (gate_enable),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      // stored inverted, so that the flops themselves drive the taps
      always_ff @(posedge gclk) begin
        half_list_q <= ~list_q[b];
        half_row_q <= ~row_q[b];
        half_data_q <= ~data_q[b];
      end

      assign lane_list[h][b] = ~half_list_q;
      assign lane_row[h][b] = ~half_row_q;
      assign lane_data[h][b] = ~half_data_q;

      // a half lane is valid only one cycle after its launch lane
      always_ff @(posedge clk) begin
        if (~rst & checks_armed & half_valid_q[b]) begin
          half_valid_follows_launch : assert (valid_previous_q[b]);
        end
      end
    end

    assign lane_valid[h] = half_valid_q;
  end

endmodule
