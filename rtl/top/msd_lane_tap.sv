// Lane tap in front of one tile: lane a from the trunk lane of the bank that
// the tile's first slot read, lane b from the bank of its second slot, both 0
// while the tile fetches nothing. The select comes from the reference fetch
// and is registered here, so it names the banks of the tile's request at the
// time the rows now on the trunk were read. A bank that served another
// tile's row in that cycle may carry a different column group, so a lane is
// valid only with the group that the tile wants (the request's group on lane
// a, the next one on lane b). lane_seq tells the tile which of its requests
// the lanes were tapped for.
module msd_lane_tap (
  input  logic                clk,
  input  logic                rst,
  input  logic                select_valid,
  input  logic [3:0]          select_bank_a,
  input  logic [3:0]          select_bank_b,
  input  logic [3:0]          select_group,
  input  logic                select_seq,
  input  logic [11:0]         trunk_valid,
  input  logic [11:0]         trunk_list,
  input  logic [11:0][6:0]    trunk_row,
  input  logic [11:0][3:0]    trunk_group,
  input  logic [11:0][119:0]  trunk_data,
  output logic                lane_seq,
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
  logic [3:0]  select_bank_a_q;
  logic [3:0]  select_bank_b_q;
  logic [3:0]  group_a_q;
  logic [3:0]  group_b_q;
  logic        select_seq_q;
  logic [3:0]  found_group_a;
  logic [3:0]  found_group_b;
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
      select_bank_a_q <= 4'd0;
      select_bank_b_q <= 4'd0;
      group_a_q <= 4'd0;
      group_b_q <= 4'd0;
      select_seq_q <= 1'b0;
    end else begin
      select_valid_q <= select_valid;
      select_bank_a_q <= select_bank_a;
      select_bank_b_q <= select_bank_b;
      group_a_q <= select_group;
      group_b_q <= select_group + 4'd1;
      select_seq_q <= select_seq;
    end
  end

  // one-hot selects, all zero when idle
  for (genvar b = 0; b < 12; b++) begin : g_select
    assign select_a[b] = select_valid_q & (select_bank_a_q == 4'(b));
    assign select_b[b] = select_valid_q & (select_bank_b_q == 4'(b));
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
    found_group_a = '0;
    found_group_b = '0;
    for (int b = 0; b < 12; b++) begin
      found_group_a = found_group_a | ({4{select_a[b]}} & trunk_group[b]);
      found_group_b = found_group_b | ({4{select_b[b]}} & trunk_group[b]);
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

  assign lane_seq = select_seq_q;
  assign lane_a_valid = valid_a & (found_group_a == group_a_q);
  assign lane_a_list = list_a;
  assign lane_a_row = row_a;
  assign lane_a_data = data_a;
  assign lane_b_valid = valid_b & (found_group_b == group_b_q);
  assign lane_b_list = list_b;
  assign lane_b_row = row_b;
  assign lane_b_data = data_b;

endmodule
