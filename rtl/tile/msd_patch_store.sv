// Patch store of the tile. Rows arrive on two bank lanes in any order and
// are written into one of two capture buffers, the one whose request the
// lanes were tapped for (lane_seq), shifted so that sample 0 is the patch's
// first column. When every row of the oldest buffer is present, the whole
// patch moves to the filter buffer, which shifts up one row at a time under
// the filter.
module msd_patch_store (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // tapped lanes
  input  logic                   lane_seq,
  input  logic                   lane_a_valid,
  input  logic                   lane_a_list,
  input  logic [6:0]             lane_a_row,
  input  logic [119:0]           lane_a_data,
  input  logic                   lane_b_valid,
  input  logic                   lane_b_list,
  input  logic [6:0]             lane_b_row,
  input  logic [119:0]           lane_b_data,
  output logic                   loaded_seq,

  // capture slots
  input  logic                   capture_load,
  input  logic                   capture_slot,
  input  logic [1:0]             capture_valid,
  input  logic [1:0]             capture_seq,
  input  logic [1:0]             capture_list,
  input  logic [1:0][6:0]        capture_row,
  input  logic [1:0][3:0]        capture_rows,
  input  logic [1:0][3:0]        capture_off,
  input  logic [1:0]             capture_two,
  output logic [1:0]             capture_complete,

  // filter buffer
  input  logic                   swap,
  input  logic                   swap_slot,
  input  logic                   shift,
  output logic [10:0][9:0]       front_row0,
  output logic [10:0][9:0]       front_row1
);

  // lane registers
  logic                          lane_seq_q;
  logic                          lane_a_valid_q;
  logic                          lane_a_list_q;
  logic [6:0]                    lane_a_row_q;
  logic [11:0][9:0]              lane_a_data_q;
  logic                          lane_b_valid_q;
  logic                          lane_b_list_q;
  logic [6:0]                    lane_b_row_q;
  logic [11:0][9:0]              lane_b_data_q;
  logic [23:0][9:0]              joined;
  logic [1:0]                    lane_take;
  logic                          lane_slot;
  logic [3:0]                    lane_off;
  logic [10:0][9:0]              shifted;
  logic [10:0]                   from_a;

  // buffers
  logic [1:0][10:0][10:0][9:0]   capture_q;
  logic [10:0][10:0][9:0]        filter_q;
  logic                          filter_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_seq_q <= 1'b0;
      lane_a_valid_q <= 1'b0;
      lane_b_valid_q <= 1'b0;
    end else begin
      lane_seq_q <= lane_seq;
      lane_a_valid_q <= lane_a_valid;
      lane_b_valid_q <= lane_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_a_list_q <= lane_a_list;
    lane_a_row_q <= lane_a_row;
    lane_a_data_q <= lane_a_data;
    lane_b_list_q <= lane_b_list;
    lane_b_row_q <= lane_b_row;
    lane_b_data_q <= lane_b_data;
  end

  assign loaded_seq = lane_seq_q;
  assign joined = {lane_b_data_q, lane_a_data_q};

  // Rows carry the sequence bit of the request they were read for. Once an
  // abort has emptied the younger slot, the next request takes the bit of
  // the older slot. The lanes reach a request only after every row of the
  // request before it, so by then the older slot is complete. A slot takes
  // rows only while it is incomplete and its bit is the lanes' bit, so at
  // most one slot takes the rows of a cycle and one shifter serves both,
  // with that slot's offset.
  assign lane_take[0] = capture_valid[0] & ~capture_complete[0] & (capture_seq[0] == lane_seq_q);
  assign lane_take[1] = capture_valid[1] & ~capture_complete[1] & (capture_seq[1] == lane_seq_q);
  assign lane_slot = lane_take[1];
  assign lane_off = capture_off[lane_slot];

  for (genvar j = 0; j < 11; j++) begin : g_shift
    assign shifted[j] = joined[5'(lane_off) + 5'(j)];
    assign from_a[j] = (5'(lane_off) + 5'(j)) < 5'd12;
  end

  // capture buffers
  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic [10:0]          got_a;
    logic [10:0]          got_b;
    logic [10:0]          row_used;
    logic [6:0]           offset_a;
    logic [6:0]           offset_b;
    logic                 tapped;
    logic                 hit_a;
    logic                 hit_b;
    logic [10:0]          write_a;
    logic [10:0]          write_b;
    logic [10:0]          row_gclk;

    for (genvar r = 0; r < 11; r++) begin : g_used
      assign row_used[r] = (4'(r) < capture_rows[k]);
    end

    // rows tapped for this slot's request
    assign tapped = lane_take[k];
    assign offset_a = lane_a_row_q - capture_row[k];
    assign offset_b = lane_b_row_q - capture_row[k];
    assign hit_a = tapped & lane_a_valid_q & (lane_a_list_q == capture_list[k])
                 & (offset_a < 7'(capture_rows[k]));
    assign hit_b = tapped & capture_two[k] & lane_b_valid_q & (lane_b_list_q == capture_list[k])
                 & (offset_b < 7'(capture_rows[k]));

    for (genvar r = 0; r < 11; r++) begin : g_write
      assign write_a[r] = hit_a & (offset_a == 7'(r)) & ~got_a[r];
      assign write_b[r] = hit_b & (offset_b == 7'(r)) & ~got_b[r];
    end

    always_ff @(posedge clk) begin
      if (rst || (capture_load && (capture_slot == 1'(k)))) begin
        got_a <= '0;
        got_b <= '0;
      end else begin
        got_a <= got_a | write_a;
        got_b <= got_b | write_b;
      end
    end

    assign capture_complete[k] = (&(got_a | ~row_used)) & (~capture_two[k] | (&(got_b | ~row_used)));

    // one gate per row
    for (genvar r = 0; r < 11; r++) begin : g_row
      logic [10:0][9:0] row_q;

      msd_cgate u_gate (
        .clk     (clk),
        .en      (write_a[r] | write_b[r]),
        .test_en (scan_en),
        .gclk    (row_gclk[r])
      );

      always_ff @(posedge row_gclk[r]) begin
        for (int j = 0; j < 11; j++) begin
          if (from_a[j] ? write_a[r] : write_b[r]) begin
            row_q[j] <= shifted[j];
          end
        end
      end

      assign capture_q[k][r] = row_q;
    end
  end

  // filter buffer
  msd_cgate u_filter_gate (
    .clk     (clk),
    .en      (swap | shift),
    .test_en (scan_en),
    .gclk    (filter_gclk)
  );

  always_ff @(posedge filter_gclk) begin
    if (swap) begin
      filter_q <= capture_q[swap_slot];
    end else begin
      for (int r = 0; r < 10; r++) begin
        filter_q[r] <= filter_q[r + 1];
      end
    end
  end

  assign front_row0 = filter_q[0];
  assign front_row1 = filter_q[1];

endmodule
