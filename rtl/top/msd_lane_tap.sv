// Lane tap in front of one tile. The tile's patch row lies in two
// neighbouring banks, one even and one odd, so the tap picks one even and
// one odd trunk lane and swaps them when the row starts on an odd bank:
// lane a carries the bank named by the fetch, lane b the next one. Both are
// 0 in every cycle in which the tile took no row. The lane of lane b is
// selected only for a patch of two groups, and its bank is then read in the
// same cycle as lane a's, for the same row, so lane b takes list and row
// from lane a and only valid and samples go through the swap. lane_seq tells
// the tile which of its requests the lanes were tapped for. The select
// registers have no reset of their own: they take the fetch's reset values
// one edge after the fetch, well within the 16 cycles that the core reset
// lasts.
module msd_lane_tap (
  input  logic                clk,
  input  logic                select_valid,
  input  logic [3:0]          select_bank,
  input  logic                select_two,
  input  logic                select_seq,
  input  logic [11:0]         trunk_valid,
  input  logic [11:0]         trunk_list,
  input  logic [11:0][6:0]    trunk_row,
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

  logic [5:0]   even_select;
  logic [5:0]   odd_select;
  logic [5:0]   even_select_q;
  logic [5:0]   odd_select_q;
  logic         swap_q;
  logic         select_seq_q;
  logic [2:0]   pair;
  logic [2:0]   next_pair;
  logic         even_valid;
  logic         even_list;
  logic [6:0]   even_row;
  logic [119:0] even_data;
  logic         odd_valid;
  logic         odd_list;
  logic [6:0]   odd_row;
  logic [119:0] odd_data;

  // bank pair selects, one-hot and all zero without a row, and the lane of
  // lane b zero for a patch of one group
  assign pair = 3'(select_bank >> 1);
  assign next_pair = (pair == 3'd5) ? 3'd0 : pair + 3'd1;

  for (genvar i = 0; i < 6; i++) begin : g_select
    assign odd_select[i] = select_valid & (select_bank[0] | select_two) & (pair == 3'(i));
    assign even_select[i] = select_valid & (~select_bank[0] | select_two) & ((select_bank[0] ? next_pair : pair) == 3'(i));
  end

  // select_seq_q holds its value inverted, so that the tile's lane_seq pin
  // comes straight from the inverting output
  always_ff @(posedge clk) begin
    even_select_q <= even_select;
    odd_select_q <= odd_select;
    swap_q <= select_bank[0];
    select_seq_q <= ~select_seq;
  end

  // and-or multiplexers
  always_comb begin
    even_valid = 1'b0;
    even_list = 1'b0;
    even_row = '0;
    even_data = '0;
    odd_valid = 1'b0;
    odd_list = 1'b0;
    odd_row = '0;
    odd_data = '0;
    for (int i = 0; i < 6; i++) begin
      even_valid = even_valid | (even_select_q[i] & trunk_valid[2 * i]);
      even_list = even_list | (even_select_q[i] & trunk_list[2 * i]);
      even_row = even_row | ({7{even_select_q[i]}} & trunk_row[2 * i]);
      even_data = even_data | ({120{even_select_q[i]}} & trunk_data[2 * i]);
      odd_valid = odd_valid | (odd_select_q[i] & trunk_valid[2 * i + 1]);
      odd_list = odd_list | (odd_select_q[i] & trunk_list[2 * i + 1]);
      odd_row = odd_row | ({7{odd_select_q[i]}} & trunk_row[2 * i + 1]);
      odd_data = odd_data | ({120{odd_select_q[i]}} & trunk_data[2 * i + 1]);
    end
  end

  assign lane_seq = ~select_seq_q;
  assign lane_a_valid = even_valid | odd_valid;
  assign lane_a_list = even_list | odd_list;
  assign lane_a_row = even_row | odd_row;
  assign lane_a_data = swap_q ? odd_data : even_data;
  assign lane_b_valid = swap_q ? even_valid : odd_valid;
  assign lane_b_list = lane_a_list;
  assign lane_b_row = lane_a_row;
  assign lane_b_data = swap_q ? even_data : odd_data;

endmodule
