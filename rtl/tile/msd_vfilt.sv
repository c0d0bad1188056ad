// Vertical filter of the tile. Horizontal outputs are kept per patch row and
// column. As soon as the last row that output row j needs has been written,
// the four columns of row j are filtered over three stages: products, two
// four-input sums, then the total shifted right by 6. The result takes 17
// bits, because a patch with extreme samples can reach 33,247 before the
// weighted prediction clips it.
module msd_vfilt #(
  parameter int HFILT_LANES = 3
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic [3:0]                   aborted,

  input  logic [HFILT_LANES-1:0]       in_valid,
  input  logic [5:0]                   in_base,
  input  logic [1:0]                   in_tag,
  input  logic                         in_six,
  input  logic [3:0]                   in_fy,
  input  logic                         in_bi,
  input  logic                         in_first,
  input  logic [1:0]                   in_entry,
  input  logic [HFILT_LANES-1:0][15:0] in_h,

  output logic                         out_valid,
  output logic [1:0]                   out_row,
  output logic [1:0]                   out_tag,
  output logic                         out_bi,
  output logic                         out_first,
  output logic [1:0]                   out_entry,
  output logic [3:0][16:0]             out_v,
  output logic [3:0]                   tags_held
);

  import msd_tile_pkg::*;

  typedef struct packed {
    logic [1:0] row;
    logic [1:0] tag;
    logic       six;
    logic [3:0] fy;
    logic       bi;
    logic       first;
    logic [1:0] entry;
  } row_meta_t;

  localparam logic [31:0][10:0] TAP0 = tap_table(0);
  localparam logic [31:0][10:0] TAP1 = tap_table(1);
  localparam logic [31:0][10:0] TAP2 = tap_table(2);
  localparam logic [31:0][10:0] TAP3 = tap_table(3);
  localparam logic [31:0][10:0] TAP4 = tap_table(4);
  localparam logic [31:0][10:0] TAP5 = tap_table(5);
  localparam logic [31:0][10:0] TAP6 = tap_table(6);
  localparam logic [31:0][10:0] TAP7 = tap_table(7);

  // horizontal output positions
  logic [HFILT_LANES-1:0][5:0]   index;
  logic [10:0]                   row_write;
  logic [10:0][3:0]              cell_write;
  logic [10:0][3:0][15:0]        cell_data;
  logic [10:0][3:0][15:0]        h_q;
  logic [10:0]                   row_gclk;

  // row trigger
  logic                          trigger;
  logic [1:0]                    trigger_row;
  logic [3:0]                    last_tap_row;
  logic                          trigger_q;
  row_meta_t                     trigger_meta_q;

  // stages
  logic [2:0]                    valid_q;
  row_meta_t [2:0]               meta_q;
  logic [2:0]                    valid_next;
  logic [2:0]                    stage_gclk;
  logic [7:0][10:0]              code;
  logic [3:0][7:0][22:0]         product;
  logic [3:0][7:0][22:0]         product_q;
  logic [3:0][1:0][25:0]         half_q;
  logic [3:0][25:0]              total;

  for (genvar l = 0; l < HFILT_LANES; l++) begin : g_index
    assign index[l] = in_base + 6'(l);
  end

  // horizontal store writes, one gate per patch row
  always_comb begin
    cell_write = '0;
    cell_data = '0;
    for (int r = 0; r < 11; r++) begin
      for (int c = 0; c < 4; c++) begin
        for (int l = 0; l < HFILT_LANES; l++) begin
          if (in_valid[l] && (index[l] == 6'(4 * r + c))) begin
            cell_write[r][c] = 1'b1;
            cell_data[r][c] = in_h[l];
          end
        end
      end
    end
  end

  for (genvar r = 0; r < 11; r++) begin : g_row
    assign row_write[r] = |cell_write[r];

    msd_cgate u_gate (
      .clk     (clk),
      .en      (row_write[r]),
      .test_en (scan_en),
      .gclk    (row_gclk[r])
    );

    logic [3:0][15:0] row_q;

    always_ff @(posedge row_gclk[r]) begin
      for (int c = 0; c < 4; c++) begin
        if (cell_write[r][c]) begin
          row_q[c] <= cell_data[r][c];
        end
      end
    end

    assign h_q[r] = row_q;
  end

  // Output row j is ready when column 3 of patch row j+T-1 is written.
  // Outputs arrive in order, so at most one row completes in a cycle.
  assign last_tap_row = in_six ? 4'd5 : 4'd7;

  always_comb begin
    trigger = 1'b0;
    trigger_row = '0;
    for (int l = 0; l < HFILT_LANES; l++) begin
      if (in_valid[l] && (index[l][1:0] == 2'd3) && (4'(index[l][5:2]) >= last_tap_row)
          && (4'(index[l][5:2]) - last_tap_row < 4'd4)) begin
        trigger = 1'b1;
        trigger_row = 2'(4'(index[l][5:2]) - last_tap_row);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trigger_q <= 1'b0;
    end else begin
      trigger_q <= trigger & ~aborted[in_tag];
    end
  end

  always_ff @(posedge clk) begin
    if (trigger) begin
      trigger_meta_q <= '{row: trigger_row, tag: in_tag, six: in_six, fy: in_fy, bi: in_bi,
                          first: in_first, entry: in_entry};
    end
  end

  // stage valids
  assign valid_next[0] = trigger_q & ~aborted[trigger_meta_q.tag];
  assign valid_next[1] = valid_q[0] & ~aborted[meta_q[0].tag];
  assign valid_next[2] = valid_q[1] & ~aborted[meta_q[1].tag];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_next;
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_stage_gate
    msd_cgate u_gate (
      .clk     (clk),
      .en      (valid_next[s]),
      .test_en (scan_en),
      .gclk    (stage_gclk[s])
    );
  end

  // products
  assign code[0] = TAP0[{trigger_meta_q.six, trigger_meta_q.fy}];
  assign code[1] = TAP1[{trigger_meta_q.six, trigger_meta_q.fy}];
  assign code[2] = TAP2[{trigger_meta_q.six, trigger_meta_q.fy}];
  assign code[3] = TAP3[{trigger_meta_q.six, trigger_meta_q.fy}];
  assign code[4] = TAP4[{trigger_meta_q.six, trigger_meta_q.fy}];
  assign code[5] = TAP5[{trigger_meta_q.six, trigger_meta_q.fy}];
  assign code[6] = TAP6[{trigger_meta_q.six, trigger_meta_q.fy}];
  assign code[7] = TAP7[{trigger_meta_q.six, trigger_meta_q.fy}];

  for (genvar c = 0; c < 4; c++) begin : g_column
    for (genvar k = 0; k < 8; k++) begin : g_tap
      logic [15:0] h;
      logic [17:0] h3;

      // rows j+k for j = 0 to 3; row 11 and up is never used with a
      // nonzero coefficient
      always_comb begin
        h = '0;
        for (int j = 0; j < 4; j++) begin
          if ((trigger_meta_q.row == 2'(j)) && (j + k < 11)) begin
            h = h_q[j + k][c];
          end
        end
      end

      assign h3 = 18'($signed(h)) + 18'($signed({h, 1'b0}));

      msd_coef_product #(
        .IN_W  (16),
        .OUT_W (23)
      ) u_product (
        .x       (h),
        .x3      (h3),
        .code    (code[k]),
        .product (product[c][k])
      );
    end

    always_ff @(posedge stage_gclk[0]) begin
      product_q[c] <= product[c];
    end

    always_ff @(posedge stage_gclk[1]) begin
      half_q[c][0] <= 26'($signed(product_q[c][0])) + 26'($signed(product_q[c][1]))
                    + 26'($signed(product_q[c][2])) + 26'($signed(product_q[c][3]));
      half_q[c][1] <= 26'($signed(product_q[c][4])) + 26'($signed(product_q[c][5]))
                    + 26'($signed(product_q[c][6])) + 26'($signed(product_q[c][7]));
    end

    assign total[c] = half_q[c][0] + half_q[c][1];

    always_ff @(posedge stage_gclk[2]) begin
      out_v[c] <= total[c][22:6];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_next[0]) begin
      meta_q[0] <= trigger_meta_q;
    end
    if (valid_next[1]) begin
      meta_q[1] <= meta_q[0];
    end
    if (valid_next[2]) begin
      meta_q[2] <= meta_q[1];
    end
  end

  assign out_valid = valid_q[2];
  assign out_row = meta_q[2].row;
  assign out_tag = meta_q[2].tag;
  assign out_bi = meta_q[2].bi;
  assign out_first = meta_q[2].first;
  assign out_entry = meta_q[2].entry;

  always_comb begin
    tags_held = '0;
    if (trigger_q) begin
      tags_held[trigger_meta_q.tag] = 1'b1;
    end
    for (int s = 0; s < 3; s++) begin
      if (valid_q[s]) begin
        tags_held[meta_q[s].tag] = 1'b1;
      end
    end
  end

endmodule
