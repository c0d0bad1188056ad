// Lane tap in front of one tile: lane a from the trunk lane of the tile's
// fetch bank, lane b from the next bank, both 0 while the tile fetches nothing.
//
// The select is registered, so it lags the tile's fetch outputs by a cycle.
// Lane valid is therefore also dropped in any cycle in which the tile's
// current fetch outputs differ from the registered ones. A row that reaches
// the tile's lane register was then tapped for the patch that the tile
// showed in the cycle the row was registered.
module msd_lane_tap (
  input  logic                clk,
  input  logic                rst,
  input  logic                fetch_valid,
  input  logic [3:0]          fetch_bank,
  input  logic                fetch_seq,
  input  logic [11:0]         trunk_valid,
  input  logic [11:0]         trunk_list,
  input  logic [11:0][6:0]    trunk_row,
  input  logic [11:0][119:0]  trunk_data,
  output logic                lane_a_valid,
  output logic                lane_a_list,
  output logic [6:0]          lane_a_row,
  output logic [119:0]        lane_a_data,
  output logic                lane_b_valid,
  output logic                lane_b_list,
  output logic [6:0]          lane_b_row,
  output logic [119:0]        lane_b_data
);

  logic        select_valid_q;
  logic [3:0]  select_bank_q;
  logic        select_seq_q;
  logic        select_current;
  logic [11:0] select_a;
  logic [11:0] select_b;
  logic        valid_a;
  logic        list_a;
  logic [6:0]  row_a;
  logic [119:0] data_a;
  logic        valid_b;
  logic        list_b;
  logic [6:0]  row_b;
  logic [119:0] data_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid_q <= 1'b0;
      select_bank_q <= 4'd0;
      select_seq_q <= 1'b0;
    end else begin
      select_valid_q <= fetch_valid;
      select_bank_q <= fetch_bank;
      select_seq_q <= fetch_seq;
    end
  end

  assign select_current = fetch_valid & (fetch_bank == select_bank_q) & (fetch_seq == select_seq_q);

  // one-hot selects, all zero when idle
  for (genvar b = 0; b < 12; b++) begin : g_select
    assign select_a[b] = select_valid_q & (select_bank_q == 4'(b));
    if (b == 0) begin : g_first
      assign select_b[b] = 1'b0;
    end else begin : g_next
      assign select_b[b] = select_valid_q & (select_bank_q == 4'(b - 1));
    end
  end

  // and-or multiplexers
  always_comb begin
    valid_a = 1'b0;
    list_a = 1'b0;
    row_a = '0;
    data_a = '0;
    valid_b = 1'b0;
    list_b = 1'b0;
    row_b = '0;
    data_b = '0;
    for (int b = 0; b < 12; b++) begin
      valid_a = valid_a | (select_a[b] & trunk_valid[b]);
      list_a = list_a | (select_a[b] & trunk_list[b]);
      row_a = row_a | ({7{select_a[b]}} & trunk_row[b]);
      data_a = data_a | ({120{select_a[b]}} & trunk_data[b]);
      valid_b = valid_b | (select_b[b] & trunk_valid[b]);
      list_b = list_b | (select_b[b] & trunk_list[b]);
      row_b = row_b | ({7{select_b[b]}} & trunk_row[b]);
      data_b = data_b | ({120{select_b[b]}} & trunk_data[b]);
    end
  end

  assign lane_a_valid = valid_a & select_current;
  assign lane_a_list = list_a;
  assign lane_a_row = row_a;
  assign lane_a_data = data_a;
  assign lane_b_valid = valid_b & select_current;
  assign lane_b_list = list_b;
  assign lane_b_row = row_b;
  assign lane_b_data = data_b;

endmodule
