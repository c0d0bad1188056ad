// Subblock vectors and patch descriptors for one candidate at a time.
// The setup works through the lists of an affine candidate one after the
// other, eight cycles a list, and leaves a base vector and per-step
// increments (or the CU-centre vector on fallback) in a parameter register
// while the walker is still busy with the previous candidate. The walker
// visits the 4x4 subblocks in raster order and sends one item per list into
// a four-stage output pipeline, which rounds, clips and places the patch and
// assembles the descriptor. A bi-predicted subblock therefore takes two
// cycles, which is still twice as fast as the tiles can use it. Every long
// sum is split into halves with the carry between them registered, so that
// no path holds more than a 15-bit carry chain.
module msd_vec_derive (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         cu_end,

  input  logic [1:0]   cu_width_code,
  input  logic [1:0]   cu_height_code,
  input  logic [7:0]   cu_left,
  input  logic [6:0]   cu_top,

  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [3:0]   cand_index,
  input  logic         cand_temporal,
  input  logic [1:0]   cand_pred,
  input  logic         cand_six,
  input  logic [107:0] cand_cpmv_l0,
  input  logic [107:0] cand_cpmv_l1,

  input  logic [4:0]   tv_count,
  output logic [2:0]   tv_offset,
  input  logic [51:0]  tv_vector,
  output logic         tv_pop,

  input  logic         drop_valid,
  input  logic [3:0]   drop_index,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [3:0]   out_index,
  output logic [7:0]   out_subblock,
  output logic         out_last,
  output logic [1:0]   out_pred,
  output logic         out_six_tap,
  output logic [3:0]   out_l0_bank,
  output logic [3:0]   out_l0_off,
  output logic [6:0]   out_l0_row,
  output logic [3:0]   out_l0_fx,
  output logic [3:0]   out_l0_fy,
  output logic [3:0]   out_l1_bank,
  output logic [3:0]   out_l1_off,
  output logic [6:0]   out_l1_row,
  output logic [3:0]   out_l1_fx,
  output logic [3:0]   out_l1_fy,
  output logic         out_of_range
);

  // Vectors carry seven fraction bits below 1/16 sample. Outside fallback
  // every gradient is below 2^14, so a subblock vector fits 26 bits and a
  // step (four gradients) 17 bits. The walker keeps a vector as two 13-bit
  // halves and the carry out of the low half, which the high half adds in
  // at its next step.
  localparam int VW = 26;
  localparam int SW = 17;
  localparam int LW = 13;
  localparam int HW = VW - LW;

  logic stall;
  logic walker_take;

  // The CU header is registered here once, because the intake sits apart.
  // It is still a cycle ahead of the first candidate record.
  logic [1:0] width_code;
  logic [1:0] height_code;
  logic [7:0] left;
  logic [6:0] top;

  always_ff @(posedge clk) begin
    width_code <= cu_width_code;
    height_code <= cu_height_code;
    left <= cu_left;
    top <= cu_top;
  end

  assign stall = out_valid & ~out_ready;

  // Setup control
  logic       param_valid;
  logic [3:0] param_index;
  logic       param_temporal;
  logic [1:0] param_pred;
  logic [6:0] setup_valid;
  logic       setup_busy;
  logic       setup_list;
  logic       setup_start;
  logic       setup_next_list;
  logic       setup_done;
  logic       setup_load;
  logic       cand_bi;

  assign cand_bi = cand_pred == 2'b11;
  assign setup_busy = |setup_valid;
  assign setup_start = cand_valid & ~param_valid & ~setup_busy & ~cu_end;
  assign setup_next_list = setup_valid[6] & (param_pred == 2'b11) & ~setup_list;
  assign setup_done = setup_valid[6] & ~setup_next_list;
  assign setup_load = (setup_start & ~cand_temporal) | setup_next_list;
  assign cand_ready = ~cu_end & ((setup_start & (cand_temporal | ~cand_bi)) | setup_next_list);

  always_ff @(posedge clk) begin
    if (rst | cu_end) begin
      param_valid <= 1'b0;
      setup_valid <= '0;
    end else begin
      setup_valid <= {setup_valid[5:0], setup_load};
      if (walker_take) begin
        param_valid <= 1'b0;
      end else if ((setup_start & cand_temporal) | setup_done) begin
        param_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (setup_start) begin
      param_index <= cand_index;
      param_temporal <= cand_temporal;
      param_pred <= cand_pred;
      setup_list <= cand_pred == 2'b10;
    end else if (setup_next_list) begin
      setup_list <= 1'b1;
    end
  end

  // Control points of one list
  // A four-parameter model takes its vertical gradients from the first two
  // points, so the operands of the last two differences are chosen here.
  logic [107:0]       cpmv;
  logic [2:0]         width_shift;
  logic [2:0]         height_shift;
  logic               capture_gclk;
  logic signed [17:0] point_0h;
  logic signed [17:0] point_0v;
  logic signed [17:0] point_1h;
  logic signed [17:0] point_1v;
  logic signed [17:0] minuend_c;
  logic signed [17:0] subtrahend_c;
  logic signed [17:0] minuend_d;
  logic signed [17:0] subtrahend_d;
  logic [2:0]         shift_x;
  logic [2:0]         shift_y;

  assign cpmv = (setup_next_list | (cand_pred == 2'b10)) ? cand_cpmv_l1 : cand_cpmv_l0;
  assign width_shift = 3'd4 - {1'b0, width_code};
  assign height_shift = 3'd4 - {1'b0, height_code};

  msd_cgate u_capture_gate (
    .clk     (clk),
    .en      (setup_load),
    .test_en (scan_en),
    .gclk    (capture_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    point_0h <= cpmv[17:0];
    point_0v <= cpmv[35:18];
    point_1h <= cpmv[53:36];
    point_1v <= cpmv[71:54];
    shift_x <= width_shift;
    if (cand_six) begin
      minuend_c <= cpmv[89:72];
      subtrahend_c <= cpmv[17:0];
      minuend_d <= cpmv[107:90];
      subtrahend_d <= cpmv[35:18];
      shift_y <= height_shift;
    end else begin
      minuend_c <= cpmv[35:18];
      subtrahend_c <= cpmv[71:54];
      minuend_d <= cpmv[53:36];
      subtrahend_d <= cpmv[17:0];
      shift_y <= width_shift;
    end
  end

  // Differences, low halves first
  // Each difference is taken as a low half with its borrow in one cycle and
  // the high half in the next, together with the shift into a gradient.
  logic [17:0] minuend [4];
  logic [17:0] subtrahend [4];
  logic        diff_gclk;
  logic [10:0] diff_low [4];

  assign minuend[0] = point_1h;
  assign minuend[1] = point_1v;
  assign minuend[2] = minuend_c;
  assign minuend[3] = minuend_d;
  assign subtrahend[0] = point_0h;
  assign subtrahend[1] = point_0v;
  assign subtrahend[2] = subtrahend_c;
  assign subtrahend[3] = subtrahend_d;

  msd_cgate u_diff_gate (
    .clk     (clk),
    .en      (setup_valid[0]),
    .test_en (scan_en),
    .gclk    (diff_gclk)
  );

  always_ff @(posedge diff_gclk) begin
    for (int k = 0; k < 4; k++) begin
      diff_low[k] <= 11'(minuend[k][9:0]) - 11'(subtrahend[k][9:0]);
    end
  end

  // Gradients
  logic               grad_gclk;
  logic signed [18:0] diff [4];
  logic signed [22:0] grad_hx;
  logic signed [22:0] grad_vx;
  logic signed [22:0] grad_hy;
  logic signed [22:0] grad_vy;

  for (genvar k = 0; k < 4; k++) begin : g_diff
    logic [8:0] high;

    assign high = 9'(signed'(minuend[k][17:10])) - 9'(signed'(subtrahend[k][17:10])) - 9'(diff_low[k][10]);
    assign diff[k] = {high, diff_low[k][9:0]};
  end

  msd_cgate u_grad_gate (
    .clk     (clk),
    .en      (setup_valid[1]),
    .test_en (scan_en),
    .gclk    (grad_gclk)
  );

  always_ff @(posedge grad_gclk) begin
    grad_hx <= 23'(diff[0]) <<< shift_x;
    grad_vx <= 23'(diff[1]) <<< shift_x;
    grad_hy <= 23'(diff[2]) <<< shift_y;
    grad_vy <= 23'(diff[3]) <<< shift_y;
  end

  // Reference block sizes
  // A size only matters up to 16 samples beyond the minimum, so each
  // saturates at 31 and the fallback outcome is unchanged.
  function automatic logic [4:0] saturate(input logic [23:9] samples);
    if (samples[23:14] != '0) begin
      return 5'd31;
    end
    return samples[13:9];
  endfunction

  function automatic logic [22:0] magnitude(input logic signed [23:0] value);
    return value[23] ? 23'(-value) : value[22:0];
  endfunction

  logic [22:0] abs_a;
  logic [22:0] abs_b;
  logic [22:0] abs_c;
  logic [22:0] abs_d;
  logic        abs_gclk;

  msd_cgate u_abs_gate (
    .clk     (clk),
    .en      (setup_valid[2]),
    .test_en (scan_en),
    .gclk    (abs_gclk)
  );

  always_ff @(posedge abs_gclk) begin
    abs_a <= magnitude(24'(grad_hx) + 24'sd2048);
    abs_b <= magnitude(24'(grad_hy));
    abs_c <= magnitude(24'(grad_vx));
    abs_d <= magnitude(24'(grad_vy) + 24'sd2048);
  end

  logic [4:0] size_0;
  logic [4:0] size_1;
  logic [4:0] size_2;
  logic [4:0] size_3;

  always_ff @(posedge clk) begin
    if (setup_valid[3]) begin
      if (param_pred == 2'b11) begin
        size_0 <= saturate(15'((24'(abs_a) + 24'(abs_b)) >> 9));
        size_1 <= saturate(15'((24'(abs_c) + 24'(abs_d)) >> 9));
      end else begin
        size_0 <= saturate({1'b0, abs_a[22:9]});
        size_1 <= saturate({1'b0, abs_c[22:9]});
      end
      size_2 <= saturate({1'b0, abs_b[22:9]});
      size_3 <= saturate({1'b0, abs_d[22:9]});
    end
  end

  // Fallback decision
  // A block of (a + 9) x (b + 9) samples is too large when b exceeds the
  // widest b allowed for a, which is looked up rather than multiplied out.
  // An entry of -1 means that no b fits.
  function automatic logic [31:0][5:0] widest(input int limit);
    logic [31:0][5:0] table_value;
    for (int a = 0; a < 32; a++) begin
      table_value[a] = 6'h3F;
      for (int b = 0; b < 32; b++) begin
        if ((a + 9) * (b + 9) <= limit) begin
          table_value[a] = 6'(b);
        end
      end
    end
    return table_value;
  endfunction

  localparam logic [31:0][5:0] WIDEST_BI = widest(225);
  localparam logic [31:0][5:0] WIDEST_UNI = widest(165);

  logic fallback_q;

  always_ff @(posedge clk) begin
    if (setup_valid[4]) begin
      if (param_pred == 2'b11) begin
        fallback_q <= $signed({1'b0, size_1}) > $signed(WIDEST_BI[size_0]);
      end else begin
        fallback_q <= ($signed({1'b0, size_1}) > $signed(WIDEST_UNI[size_0]))
                      | ($signed({1'b0, size_3}) > $signed(WIDEST_UNI[size_2]));
      end
    end
  end

  // Base vectors
  // Both the first subblock's centre (2, 2) and the CU centre are worked
  // out while the sizes are, and the fallback decision picks one at the
  // end. Each sum is one carry-save row and a two-cycle split adder.
  function automatic logic [59:0] carry_save(input logic [29:0] x, input logic [29:0] y, input logic [29:0] z);
    logic [29:0] sum_bits;
    logic [29:0] carry_bits;
    sum_bits = x ^ y ^ z;
    carry_bits = {(x[28:0] & y[28:0]) | (x[28:0] & z[28:0]) | (y[28:0] & z[28:0]), 1'b0};
    return {carry_bits, sum_bits};
  endfunction

  logic [2:0]  centre_x_shift;
  logic [2:0]  centre_y_shift;
  logic        sum_gclk;
  logic [59:0] first_rows [2];
  logic [59:0] centre_rows [2];

  assign centre_x_shift = 3'd2 + {1'b0, width_code};
  assign centre_y_shift = 3'd2 + {1'b0, height_code};
  assign first_rows[0] = carry_save(30'(point_0h) <<< 7, 30'(grad_hx) <<< 1, 30'(grad_hy) <<< 1);
  assign first_rows[1] = carry_save(30'(point_0v) <<< 7, 30'(grad_vx) <<< 1, 30'(grad_vy) <<< 1);
  assign centre_rows[0] = carry_save(30'(point_0h) <<< 7, 30'(grad_hx) <<< centre_x_shift, 30'(grad_hy) <<< centre_y_shift);
  assign centre_rows[1] = carry_save(30'(point_0v) <<< 7, 30'(grad_vx) <<< centre_x_shift, 30'(grad_vy) <<< centre_y_shift);

  msd_cgate u_sum_gate (
    .clk     (clk),
    .en      (setup_valid[2] | setup_valid[3] | setup_valid[4] | setup_valid[5]),
    .test_en (scan_en),
    .gclk    (sum_gclk)
  );

  logic signed [VW-1:0] first_vector [2];
  logic signed [17:0]   centre_vector [2];

  for (genvar c = 0; c < 2; c++) begin : g_base
    logic [LW:0]     first_low;
    logic [HW-1:0]   first_sum_high;
    logic [HW-1:0]   first_carry_high;
    logic [VW-1:0]   first_q;
    logic [15:0]     centre_low;
    logic [14:0]     centre_sum_high;
    logic [14:0]     centre_carry_high;
    logic [29:0]     centre_q;
    logic [8:0]      round_low;
    logic [14:0]     round_high;
    logic signed [17:0] clipped_q;
    logic [14:0]     rounded_high;
    logic [22:0]     rounded;

    // centre rounding as for a CU-centre vector: add 63, plus 1 when negative
    assign rounded_high = round_high + 15'(round_low[8]);
    assign rounded = {rounded_high, round_low[7:0]};

    always_ff @(posedge sum_gclk) begin
      if (setup_valid[2]) begin
        first_low <= (LW + 1)'(first_rows[c][LW-1:0]) + (LW + 1)'(first_rows[c][30+LW-1:30]);
        first_sum_high <= first_rows[c][VW-1:LW];
        first_carry_high <= first_rows[c][30+VW-1:30+LW];
        centre_low <= 16'(centre_rows[c][14:0]) + 16'(centre_rows[c][44:30]);
        centre_sum_high <= centre_rows[c][29:15];
        centre_carry_high <= centre_rows[c][59:45];
      end
      if (setup_valid[3]) begin
        first_q <= {first_sum_high + first_carry_high + HW'(first_low[LW]), first_low[LW-1:0]};
        centre_q <= {centre_sum_high + centre_carry_high + 15'(centre_low[15]), centre_low[14:0]};
      end
      if (setup_valid[4]) begin
        round_low <= 9'((16'(centre_q[14:0]) + 16'd63 + 16'(centre_q[29])) >> 7);
        round_high <= centre_q[29:15];
      end
      if (setup_valid[5]) begin
        if ($signed(rounded) > 23'sd131071) begin
          clipped_q <= 18'sd131071;
        end else if ($signed(rounded) < -23'sd131072) begin
          clipped_q <= -18'sd131072;
        end else begin
          clipped_q <= rounded[17:0];
        end
      end
    end

    assign first_vector[c] = first_q;
    assign centre_vector[c] = clipped_q;
  end

  logic signed [VW-1:0] param_base_h [1:0];
  logic signed [VW-1:0] param_base_v [1:0];
  logic signed [SW-1:0] param_step_xh [1:0];
  logic signed [SW-1:0] param_step_xv [1:0];
  logic signed [SW-1:0] param_step_yh [1:0];
  logic signed [SW-1:0] param_step_yv [1:0];

  for (genvar l = 0; l < 2; l++) begin : g_param
    logic                 gclk;
    logic signed [VW-1:0] base_h_q;
    logic signed [VW-1:0] base_v_q;
    logic signed [SW-1:0] step_xh_q;
    logic signed [SW-1:0] step_xv_q;
    logic signed [SW-1:0] step_yh_q;
    logic signed [SW-1:0] step_yv_q;

    msd_cgate u_gate (
      .clk     (clk),
      .en      (setup_valid[6] & (setup_list == 1'(l))),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (fallback_q) begin
        base_h_q <= VW'(centre_vector[0]) <<< 7;
        base_v_q <= VW'(centre_vector[1]) <<< 7;
        step_xh_q <= '0;
        step_xv_q <= '0;
        step_yh_q <= '0;
        step_yv_q <= '0;
      end else begin
        base_h_q <= first_vector[0];
        base_v_q <= first_vector[1];
        step_xh_q <= SW'(grad_hx) <<< 2;
        step_xv_q <= SW'(grad_vx) <<< 2;
        step_yh_q <= SW'(grad_hy) <<< 2;
        step_yv_q <= SW'(grad_vy) <<< 2;
      end
    end

    assign param_base_h[l] = base_h_q;
    assign param_base_v[l] = base_v_q;
    assign param_step_xh[l] = step_xh_q;
    assign param_step_xv[l] = step_xv_q;
    assign param_step_yh[l] = step_yh_q;
    assign param_step_yv[l] = step_yv_q;
  end

  // Walker
  logic       walk_active;
  logic       walk_loading;
  logic       walk_dropping;
  logic [3:0] walk_index;
  logic       walk_temporal;
  logic [1:0] walk_pred;
  logic       item_list_q;
  logic [3:0] walk_x;
  logic [3:0] walk_y;
  logic       row_end_q;
  logic       last_row_q;
  logic [2:0] tv_offset_q;
  logic [6:0] walk_vectors_left;

  logic [3:0] last_x;
  logic [3:0] last_y;
  logic       walk_bi;
  logic       row_end;
  logic       walk_last;
  logic       vector_ready;
  logic       emit;
  logic       advance;
  logic       item_list;
  logic       item_first;
  logic       item_complete;
  logic       drop_hit;
  logic       drop_done;
  logic       finish;

  assign last_x = (4'd2 << width_code) - 4'd1;
  assign last_y = (4'd2 << height_code) - 4'd1;
  assign walk_bi = walk_pred == 2'b11;
  assign row_end = row_end_q;
  assign walk_last = row_end_q & last_row_q;
  assign item_list = item_list_q;
  assign item_first = ~(walk_bi & item_list_q);
  assign item_complete = ~walk_bi | item_list_q;

  assign tv_offset = tv_offset_q;
  assign vector_ready = ~walk_temporal | (tv_count > {2'b00, tv_offset});
  assign drop_hit = drop_valid & walk_active & (drop_index == walk_index);

  assign emit = walk_active & ~walk_loading & ~walk_dropping & ~drop_hit & vector_ready & ~stall;
  assign advance = emit & item_complete;
  assign drop_done = walk_dropping & (walk_vectors_left == 7'd0);
  assign finish = (advance & walk_last) | (drop_hit & ~walk_temporal) | drop_done;
  assign walker_take = param_valid & ~stall & (~walk_active | finish) & ~cu_end;

  assign tv_pop = walk_temporal & walk_active & ~stall & ~cu_end & (walk_dropping ? ((walk_vectors_left != 7'd0) & (tv_count != 5'd0)) : (advance & walk_y[0] & walk_x[0]));

  // An affine candidate spends its first cycle loading the walker vectors
  // from the parameter register, so that the load select is a register.
  always_ff @(posedge clk) begin
    if (rst | cu_end) begin
      walk_active <= 1'b0;
      walk_loading <= 1'b0;
      walk_dropping <= 1'b0;
    end else begin
      walk_loading <= walker_take & ~param_temporal;
      if (walker_take) begin
        walk_active <= 1'b1;
        walk_dropping <= 1'b0;
      end else if (finish) begin
        walk_active <= 1'b0;
        walk_dropping <= 1'b0;
      end else if (drop_hit) begin
        walk_dropping <= 1'b1;
      end
    end
  end

  // Every CU is at least two subblocks wide and high, so neither end is
  // reached at the first subblock.
  always_ff @(posedge clk) begin
    if (walker_take) begin
      walk_index <= param_index;
      walk_temporal <= param_temporal;
      walk_pred <= param_pred;
      item_list_q <= param_pred == 2'b10;
      walk_x <= '0;
      walk_y <= '0;
      row_end_q <= 1'b0;
      last_row_q <= 1'b0;
      tv_offset_q <= 3'd0;
      walk_vectors_left <= 7'd1 << ({1'b0, width_code} + {1'b0, height_code});
    end else begin
      if (tv_pop) begin
        walk_vectors_left <= walk_vectors_left - 7'd1;
      end
      if (emit & walk_bi) begin
        item_list_q <= ~item_list_q;
      end
      // a queued vector serves an 8x8 subblock, so the offset into the
      // queue moves on every second subblock of an even row
      if (advance) begin
        if (row_end) begin
          walk_x <= 4'd0;
          walk_y <= walk_y + 4'd1;
          row_end_q <= 1'b0;
          last_row_q <= (walk_y + 4'd1) == last_y;
          tv_offset_q <= 3'd0;
        end else begin
          walk_x <= walk_x + 4'd1;
          row_end_q <= (walk_x + 4'd1) == last_x;
          tv_offset_q <= walk_y[0] ? 3'd0 : 3'((walk_x + 4'd1) >> 1);
        end
      end
    end
  end

  // Local copies of the walker selects
  // The item's list and the row end each steer about a hundred multiplexer
  // bits, so they are kept as several registers that synthesis must not
  // merge, each driving one group.
  logic [3:0] list_copy;
  logic [1:0] loading_copy;
  logic [1:0][3:0] row_end_copy;

  for (genvar k = 0; k < 4; k++) begin : g_list_copy
    logic copy_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (walker_take) begin
        copy_q <= param_pred == 2'b10;
      end else if (emit & walk_bi) begin
        copy_q <= ~copy_q;
      end
    end

    assign list_copy[k] = copy_q;
  end

  for (genvar l = 0; l < 2; l++) begin : g_select_copy
    logic loading_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst | cu_end) begin
        loading_q <= 1'b0;
      end else begin
        loading_q <= walker_take & ~param_temporal;
      end
    end

    assign loading_copy[l] = loading_q;

    for (genvar k = 0; k < 4; k++) begin : g_row_end
      logic copy_q;

      (* keep *)
      always_ff @(posedge clk) begin
        if (walker_take) begin
          copy_q <= 1'b0;
        end else if (advance) begin
          copy_q <= ~row_end & ((walk_x + 4'd1) == last_x);
        end
      end

      assign row_end_copy[l][k] = copy_q;
    end
  end

  // Walker vectors, one split adder per list and component, clocked only
  // when they load or move
  logic [LW-1:0] acc_low [2][2];
  logic [HW-1:0] acc_high [2][2];
  logic          acc_carry [2][2];

  for (genvar l = 0; l < 2; l++) begin : g_walk
    logic          acc_gclk;
    logic          row_gclk;
    logic          step_gclk;
    logic [SW-1:0] step_x_q [2];
    logic [SW-1:0] step_y_q [2];
    logic [VW-1:0] base [2];

    msd_cgate u_acc_gate (
      .clk     (clk),
      .en      (loading_copy[l] | (emit & (item_list == 1'(l)))),
      .test_en (scan_en),
      .gclk    (acc_gclk)
    );

    msd_cgate u_row_gate (
      .clk     (clk),
      .en      (loading_copy[l] | (emit & row_end & (item_list == 1'(l)))),
      .test_en (scan_en),
      .gclk    (row_gclk)
    );

    msd_cgate u_step_gate (
      .clk     (clk),
      .en      (loading_copy[l]),
      .test_en (scan_en),
      .gclk    (step_gclk)
    );

    always_ff @(posedge step_gclk) begin
      step_x_q[0] <= param_step_xh[l];
      step_x_q[1] <= param_step_xv[l];
      step_y_q[0] <= param_step_yh[l];
      step_y_q[1] <= param_step_yv[l];
    end

    assign base[0] = param_base_h[l];
    assign base[1] = param_base_v[l];

    // component 0 horizontal, 1 vertical
    for (genvar c = 0; c < 2; c++) begin : g_component
      logic [LW-1:0] acc_low_q;
      logic [HW-1:0] acc_high_q;
      logic          acc_carry_q;
      logic [LW-1:0] row_low_q;
      logic [HW-1:0] row_high_q;
      logic          row_carry_q;
      logic [LW-1:0] from_low;
      logic [HW-1:0] from_high;
      logic          from_carry;
      logic [SW-1:0] step;
      logic [LW:0]   next_low;
      logic [HW-1:0] next_high;

      // along the row from the last subblock, or down from the row start
      assign from_low = row_end_copy[l][2 * c] ? row_low_q : acc_low_q;
      assign from_high = row_end_copy[l][2 * c] ? row_high_q : acc_high_q;
      assign from_carry = row_end_copy[l][2 * c] ? row_carry_q : acc_carry_q;
      assign step = row_end_copy[l][2 * c + 1] ? step_y_q[c] : step_x_q[c];
      assign next_low = (LW + 1)'(from_low) + (LW + 1)'(step[LW-1:0]);
      assign next_high = from_high + HW'(signed'(step[SW-1:LW])) + HW'(from_carry);

      always_ff @(posedge acc_gclk) begin
        if (loading_copy[l]) begin
          acc_low_q <= base[c][LW-1:0];
          acc_high_q <= base[c][VW-1:LW];
          acc_carry_q <= 1'b0;
        end else begin
          acc_low_q <= next_low[LW-1:0];
          acc_high_q <= next_high;
          acc_carry_q <= next_low[LW];
        end
      end

      always_ff @(posedge row_gclk) begin
        if (loading_copy[l]) begin
          row_low_q <= base[c][LW-1:0];
          row_high_q <= base[c][VW-1:LW];
          row_carry_q <= 1'b0;
        end else begin
          row_low_q <= next_low[LW-1:0];
          row_high_q <= next_high;
          row_carry_q <= next_low[LW];
        end
      end

      assign acc_low[l][c] = acc_low_q;
      assign acc_high[l][c] = acc_high_q;
      assign acc_carry[l][c] = acc_carry_q;
    end
  end

  // Output pipeline, one list a cycle: A (low half of the rounding),
  // V (rounded and clipped vector), P (patch origin, window and bank
  // compares), O (descriptor)
  logic gclk;

  msd_cgate u_gate (
    .clk     (clk),
    .en      (~stall | rst | cu_end),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  logic [2:0] pipe_valid;
  logic       o_valid;

  // Stage A
  // Rounding adds 63, plus 1 for a negative vector. The sign is the top bit
  // of the high half after its pending carry, and both low sums are formed
  // before it is known.
  logic [HW-1:0]      item_high [2];
  logic [LW-1:0]      item_low [2];
  logic               item_carry [2];
  logic               item_negative [2];
  logic [LW:0]        item_round_0 [2];
  logic [LW:0]        item_round_1 [2];

  for (genvar c = 0; c < 2; c++) begin : g_item
    assign item_high[c] = list_copy[c] ? acc_high[1][c] : acc_high[0][c];
    assign item_low[c] = list_copy[c] ? acc_low[1][c] : acc_low[0][c];
    assign item_carry[c] = list_copy[c] ? acc_carry[1][c] : acc_carry[0][c];
    assign item_negative[c] = item_high[c][HW-1] ^ (item_carry[c] & (item_high[c][HW-2:0] == '1));
    assign item_round_0[c] = (LW + 1)'(item_low[c]) + (LW + 1)'(63);
    assign item_round_1[c] = (LW + 1)'(item_low[c]) + (LW + 1)'(64);
  end

  // queued vectors carry a 9-bit whole-sample part and the phase
  logic [12:0] item_tv_h;
  logic [12:0] item_tv_v;

  assign item_tv_h = list_copy[2] ? tv_vector[38:26] : tv_vector[12:0];
  assign item_tv_v = list_copy[3] ? tv_vector[51:39] : tv_vector[25:13];

  logic [HW-1:0]      a_high [2];
  logic               a_carry [2];
  logic [LW:7]        a_round [2];
  logic [12:0]        a_tv_h;
  logic [12:0]        a_tv_v;
  logic               a_temporal;
  logic [3:0]         a_index;
  logic [7:0]         a_subblock;
  logic               a_last;
  logic [1:0]         a_pred;
  logic               a_list;
  logic               a_first;
  logic               a_complete;
  logic [3:0]         a_x;
  logic [3:0]         a_y;

  always_ff @(posedge gclk) begin
    for (int c = 0; c < 2; c++) begin
      a_high[c] <= item_high[c];
      a_carry[c] <= item_carry[c];
      a_round[c] <= item_negative[c] ? item_round_1[c][LW:7] : item_round_0[c][LW:7];
    end
    a_tv_h <= item_tv_h;
    a_tv_v <= item_tv_v;
    a_temporal <= walk_temporal;
    a_index <= walk_index;
    a_subblock <= 8'({4'd0, walk_y} << (3'd1 + {1'b0, width_code})) | {4'd0, walk_x};
    a_last <= walk_last;
    a_pred <= walk_pred;
    a_list <= item_list;
    a_first <= item_first;
    a_complete <= item_complete;
    a_x <= walk_x;
    a_y <= walk_y;
  end

  // Stage V
  function automatic logic signed [17:0] clip(input logic [18:0] rounded);
    if ($signed(rounded) > 19'sd131071) begin
      return 18'sd131071;
    end
    if ($signed(rounded) < -19'sd131072) begin
      return -18'sd131072;
    end
    return rounded[17:0];
  endfunction

  logic [18:0] a_rounded [2];

  for (genvar c = 0; c < 2; c++) begin : g_rounded
    assign a_rounded[c] = {a_high[c] + HW'(a_carry[c]) + HW'(a_round[c][LW]), a_round[c][LW-1:7]};
  end

  logic signed [17:0] v_mv_h;
  logic signed [17:0] v_mv_v;
  logic [3:0]         v_index;
  logic [7:0]         v_subblock;
  logic               v_last;
  logic [1:0]         v_pred;
  logic               v_six;
  logic               v_list;
  logic               v_first;
  logic               v_complete;
  logic [3:0]         v_x;
  logic [3:0]         v_y;

  always_ff @(posedge gclk) begin
    v_mv_h <= a_temporal ? 18'(signed'(a_tv_h)) : clip(a_rounded[0]);
    v_mv_v <= a_temporal ? 18'(signed'(a_tv_v)) : clip(a_rounded[1]);
    v_index <= a_index;
    v_subblock <= a_subblock;
    v_last <= a_last;
    v_pred <= a_pred;
    // every affine subblock takes the six-tap filter, four- or six-parameter
    v_six <= ~a_temporal;
    v_list <= a_list;
    v_first <= a_first;
    v_complete <= a_complete;
    v_x <= a_x;
    v_y <= a_y;
  end

  // Stage P
  logic signed [14:0] column;
  logic signed [14:0] row;

  assign column = 15'({2'b00, left}) + 15'({v_x, 2'b00}) - (v_six ? 15'sd2 : 15'sd3) + 15'(v_mv_h >>> 4);
  assign row = 15'({3'b000, top}) + 15'({v_y, 2'b00}) - (v_six ? 15'sd2 : 15'sd3) + 15'(v_mv_v >>> 4);

  logic         p_outside;
  logic [11:1]  p_above;
  logic [7:0]   p_column;
  logic [6:0]   p_row;
  logic [3:0]   p_fx;
  logic [3:0]   p_fy;
  logic [3:0]   p_index;
  logic [7:0]   p_subblock;
  logic         p_last;
  logic [1:0]   p_pred;
  logic         p_six;
  logic         p_list;
  logic         p_first;
  logic         p_complete;

  always_ff @(posedge gclk) begin
    p_outside <= (column < 15'sd0) | (column > (v_six ? 15'sd135 : 15'sd133)) | (row < 15'sd0) | (row > (v_six ? 15'sd119 : 15'sd117));
    for (int k = 1; k < 12; k++) begin
      p_above[k] <= column[7:0] >= 8'(12 * k);
    end
    p_column <= column[7:0];
    p_row <= row[6:0];
    p_fx <= v_mv_h[3:0];
    p_fy <= v_mv_v[3:0];
    p_index <= v_index;
    p_subblock <= v_subblock;
    p_last <= v_last;
    p_pred <= v_pred;
    p_six <= v_six;
    p_list <= v_list;
    p_first <= v_first;
    p_complete <= v_complete;
  end

  always_ff @(posedge gclk) begin
    if (rst | cu_end) begin
      pipe_valid <= '0;
      o_valid <= 1'b0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], emit};
      o_valid <= pipe_valid[2] & p_complete;
    end
  end

  assign out_valid = o_valid;

  // Stage O
  logic [3:0] bank;

  always_comb begin
    bank = 4'd0;
    for (int k = 1; k < 12; k++) begin
      if (p_above[k]) begin
        bank = 4'(k);
      end
    end
  end

  logic [3:0] o_bank [1:0];
  logic [3:0] o_off [1:0];
  logic [6:0] o_row [1:0];
  logic [3:0] o_fx [1:0];
  logic [3:0] o_fy [1:0];
  logic       o_outside;
  logic [3:0] o_index;
  logic [7:0] o_subblock;
  logic       o_last;
  logic [1:0] o_pred;
  logic       o_six;

  always_ff @(posedge gclk) begin
    if (pipe_valid[2]) begin
      o_bank[p_list] <= bank;
      o_off[p_list] <= 4'(p_column - 8'(bank * 4'd12));
      o_row[p_list] <= p_row;
      o_fx[p_list] <= p_fx;
      o_fy[p_list] <= p_fy;
      o_outside <= (o_outside & ~p_first) | p_outside;
    end
    o_index <= p_index;
    o_subblock <= p_subblock;
    o_last <= p_last;
    o_pred <= p_pred;
    o_six <= p_six;
  end

  assign out_index = o_index;
  assign out_subblock = o_subblock;
  assign out_last = o_last;
  assign out_pred = o_pred;
  assign out_six_tap = o_six;
  assign out_l0_bank = o_bank[0];
  assign out_l0_off = o_off[0];
  assign out_l0_row = o_row[0];
  assign out_l0_fx = o_fx[0];
  assign out_l0_fy = o_fy[0];
  assign out_l1_bank = o_bank[1];
  assign out_l1_off = o_off[1];
  assign out_l1_row = o_row[1];
  assign out_l1_fx = o_fx[1];
  assign out_l1_fy = o_fy[1];
  assign out_of_range = o_outside;

endmodule
