// Subblock vectors and patch descriptors for one candidate at a time.
// A short setup pipeline turns a candidate's control point vectors into a
// base vector and per-step increments for each list (affine model of the VVC
// standard, with its fallback to the CU-centre vector), and a walker visits
// the 4x4 subblocks in raster order, adding the increments instead of
// multiplying. Subblock-temporal vectors are read from the intake's vector
// queue, one 8x8 entry for four subblocks. Every subblock then gets its
// rounded and clipped vector, patch origin, bank split and range check, one
// descriptor per cycle, and the whole output pipeline holds on a stall.
module msd_vec_derive (
  input  logic         clk,
  input  logic         rst,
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
  input  logic [71:0]  tv_vector,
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

  localparam int AW = 32;

  logic stall;
  logic walker_take;
  logic setup_advance;

  assign stall = out_valid & ~out_ready;

  // Setup pipeline
  logic [6:1] setup_valid;
  logic [3:0] setup_index [6:1];
  logic       setup_temporal [6:1];
  logic [1:0] setup_pred [6:1];
  logic       setup_six [6:1];
  logic [107:0] setup_cpmv [1:0];

  assign setup_advance = ~setup_valid[6] | walker_take;
  assign cand_ready = setup_advance & ~cu_end;

  always_ff @(posedge clk) begin
    if (rst | cu_end) begin
      setup_valid <= '0;
    end else if (setup_advance) begin
      setup_valid <= {setup_valid[5:1], cand_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (setup_advance) begin
      setup_index[1] <= cand_index;
      setup_temporal[1] <= cand_temporal;
      setup_pred[1] <= cand_pred;
      setup_six[1] <= cand_six;
      setup_cpmv[0] <= cand_cpmv_l0;
      setup_cpmv[1] <= cand_cpmv_l1;
      for (int s = 2; s <= 6; s++) begin
        setup_index[s] <= setup_index[s-1];
        setup_temporal[s] <= setup_temporal[s-1];
        setup_pred[s] <= setup_pred[s-1];
        setup_six[s] <= setup_six[s-1];
      end
    end
  end

  logic [2:0] width_shift;
  logic [2:0] height_shift;
  logic [2:0] half_width_shift;
  logic [2:0] half_height_shift;

  assign width_shift = 3'd4 - {1'b0, cu_width_code};
  assign height_shift = 3'd4 - {1'b0, cu_height_code};
  assign half_width_shift = 3'd2 + {1'b0, cu_width_code};
  assign half_height_shift = 3'd2 + {1'b0, cu_height_code};

  logic signed [AW-1:0] param_base_h [1:0];
  logic signed [AW-1:0] param_base_v [1:0];
  logic signed [AW-1:0] param_step_xh [1:0];
  logic signed [AW-1:0] param_step_xv [1:0];
  logic signed [AW-1:0] param_step_yh [1:0];
  logic signed [AW-1:0] param_step_yv [1:0];

  for (genvar l = 0; l < 2; l++) begin : g_list
    logic signed [17:0] cp0h;
    logic signed [17:0] cp0v;
    logic signed [17:0] cp1h;
    logic signed [17:0] cp1v;
    logic signed [17:0] cp2h;
    logic signed [17:0] cp2v;
    logic signed [18:0] diff1h;
    logic signed [18:0] diff1v;
    logic signed [18:0] diff2h;
    logic signed [18:0] diff2v;

    assign cp0h = setup_cpmv[l][17:0];
    assign cp0v = setup_cpmv[l][35:18];
    assign cp1h = setup_cpmv[l][53:36];
    assign cp1v = setup_cpmv[l][71:54];
    assign cp2h = setup_cpmv[l][89:72];
    assign cp2v = setup_cpmv[l][107:90];
    assign diff1h = 19'(cp1h) - 19'(cp0h);
    assign diff1v = 19'(cp1v) - 19'(cp0v);
    assign diff2h = 19'(cp2h) - 19'(cp0h);
    assign diff2v = 19'(cp2v) - 19'(cp0v);

    // Stage 2: gradients
    logic signed [24:0] hor_x2;
    logic signed [24:0] ver_x2;
    logic signed [24:0] hor_y2;
    logic signed [24:0] ver_y2;
    logic signed [17:0] cp0h2;
    logic signed [17:0] cp0v2;

    always_ff @(posedge clk) begin
      if (setup_advance) begin
        hor_x2 <= 25'(diff1h) <<< width_shift;
        ver_x2 <= 25'(diff1v) <<< width_shift;
        if (setup_six[1]) begin
          hor_y2 <= 25'(diff2h) <<< height_shift;
          ver_y2 <= 25'(diff2v) <<< height_shift;
        end else begin
          hor_y2 <= -(25'(diff1v) <<< width_shift);
          ver_y2 <= 25'(diff1h) <<< width_shift;
        end
        cp0h2 <= cp0h;
        cp0v2 <= cp0v;
      end
    end

    // Stage 3: spread magnitudes and first half of the base vectors
    logic signed [25:0] spread_a;
    logic signed [25:0] spread_e;
    logic [25:0] abs_a3;
    logic [25:0] abs_b3;
    logic [25:0] abs_d3;
    logic [25:0] abs_e3;
    logic signed [AW-1:0] normal_h3;
    logic signed [AW-1:0] normal_v3;
    logic signed [AW-1:0] centre_h3;
    logic signed [AW-1:0] centre_v3;
    logic signed [24:0] hor_x3;
    logic signed [24:0] ver_x3;
    logic signed [24:0] hor_y3;
    logic signed [24:0] ver_y3;

    assign spread_a = 26'(hor_x2) + 26'sd2048;
    assign spread_e = 26'(ver_y2) + 26'sd2048;

    always_ff @(posedge clk) begin
      if (setup_advance) begin
        abs_a3 <= spread_a[25] ? 26'(-spread_a) : 26'(spread_a);
        abs_b3 <= hor_y2[24] ? 26'(-26'(hor_y2)) : 26'(hor_y2);
        abs_d3 <= ver_x2[24] ? 26'(-26'(ver_x2)) : 26'(ver_x2);
        abs_e3 <= spread_e[25] ? 26'(-spread_e) : 26'(spread_e);
        normal_h3 <= (AW'(cp0h2) <<< 7) + (AW'(hor_x2) <<< 1);
        normal_v3 <= (AW'(cp0v2) <<< 7) + (AW'(ver_x2) <<< 1);
        centre_h3 <= (AW'(cp0h2) <<< 7) + (AW'(hor_x2) <<< half_width_shift);
        centre_v3 <= (AW'(cp0v2) <<< 7) + (AW'(ver_x2) <<< half_width_shift);
        hor_x3 <= hor_x2;
        ver_x3 <= ver_x2;
        hor_y3 <= hor_y2;
        ver_y3 <= ver_y2;
      end
    end

    // Stage 4: reference block sizes in whole samples, and base vectors
    // verilator lint_off UNUSEDSIGNAL
    logic [26:0] sum_w;
    logic [26:0] sum_h;
    // verilator lint_on UNUSEDSIGNAL
    logic [4:0] block_w4;
    logic [4:0] block_h4;
    logic [4:0] block_wh;
    logic [4:0] block_hh;
    logic [4:0] block_wv;
    logic [4:0] block_hv;
    logic signed [AW-1:0] normal_h4;
    logic signed [AW-1:0] normal_v4;
    logic signed [AW-1:0] centre_h4;
    logic signed [AW-1:0] centre_v4;
    logic signed [24:0] hor_x4;
    logic signed [24:0] ver_x4;
    logic signed [24:0] hor_y4;
    logic signed [24:0] ver_y4;

    // Bits [8:0] of the sums fall below one sample and are not needed.
    assign sum_w = 27'(abs_a3) + 27'(abs_b3);
    assign sum_h = 27'(abs_d3) + 27'(abs_e3);

    // The bounding box only matters up to 16 samples beyond the minimum,
    // so each term saturates at 31.
    function automatic logic [4:0] saturate(input logic [17:0] samples);
      if (samples[17:5] != '0) begin
        return 5'd31;
      end
      return samples[4:0];
    endfunction

    always_ff @(posedge clk) begin
      if (setup_advance) begin
        block_w4 <= saturate(sum_w[26:9]);
        block_h4 <= saturate(sum_h[26:9]);
        block_wh <= saturate({1'b0, abs_a3[25:9]});
        block_hh <= saturate({1'b0, abs_d3[25:9]});
        block_wv <= saturate({1'b0, abs_b3[25:9]});
        block_hv <= saturate({1'b0, abs_e3[25:9]});
        normal_h4 <= normal_h3 + (AW'(hor_y3) <<< 1);
        normal_v4 <= normal_v3 + (AW'(ver_y3) <<< 1);
        centre_h4 <= centre_h3 + (AW'(hor_y3) <<< half_height_shift);
        centre_v4 <= centre_v3 + (AW'(ver_y3) <<< half_height_shift);
        hor_x4 <= hor_x3;
        ver_x4 <= ver_x3;
        hor_y4 <= hor_y3;
        ver_y4 <= ver_y3;
      end
    end

    // Stage 5: block area products
    logic [11:0] area_4;
    logic [11:0] area_h;
    logic [11:0] area_v;
    logic signed [AW-1:0] normal_h5;
    logic signed [AW-1:0] normal_v5;
    logic signed [AW-1:0] centre_h5;
    logic signed [AW-1:0] centre_v5;
    logic signed [24:0] hor_x5;
    logic signed [24:0] ver_x5;
    logic signed [24:0] hor_y5;
    logic signed [24:0] ver_y5;

    always_ff @(posedge clk) begin
      if (setup_advance) begin
        area_4 <= (12'(block_w4) + 12'd9) * (12'(block_h4) + 12'd9);
        area_h <= (12'(block_wh) + 12'd9) * (12'(block_hh) + 12'd9);
        area_v <= (12'(block_wv) + 12'd9) * (12'(block_hv) + 12'd9);
        normal_h5 <= normal_h4;
        normal_v5 <= normal_v4;
        centre_h5 <= centre_h4;
        centre_v5 <= centre_v4;
        hor_x5 <= hor_x4;
        ver_x5 <= ver_x4;
        hor_y5 <= hor_y4;
        ver_y5 <= ver_y4;
      end
    end

    // Stage 6: fallback decision and walker parameters
    logic fallback;

    assign fallback = (setup_pred[5] == 2'b11) ? (area_4 > 12'd225) : ((area_h > 12'd165) | (area_v > 12'd165));

    always_ff @(posedge clk) begin
      if (setup_advance) begin
        if (fallback) begin
          param_base_h[l] <= centre_h5;
          param_base_v[l] <= centre_v5;
          param_step_xh[l] <= '0;
          param_step_xv[l] <= '0;
          param_step_yh[l] <= '0;
          param_step_yv[l] <= '0;
        end else begin
          param_base_h[l] <= normal_h5;
          param_base_v[l] <= normal_v5;
          param_step_xh[l] <= AW'(hor_x5) <<< 2;
          param_step_xv[l] <= AW'(ver_x5) <<< 2;
          param_step_yh[l] <= AW'(hor_y5) <<< 2;
          param_step_yv[l] <= AW'(ver_y5) <<< 2;
        end
      end
    end
  end

  // Walker
  logic       walk_active;
  logic       walk_dropping;
  logic [3:0] walk_index;
  logic       walk_temporal;
  logic [1:0] walk_pred;
  logic       walk_six;
  logic [3:0] walk_x;
  logic [3:0] walk_y;
  logic [6:0] walk_vectors_left;
  logic signed [AW-1:0] acc_h [1:0];
  logic signed [AW-1:0] acc_v [1:0];
  logic signed [AW-1:0] row_h [1:0];
  logic signed [AW-1:0] row_v [1:0];
  logic signed [AW-1:0] step_xh [1:0];
  logic signed [AW-1:0] step_xv [1:0];
  logic signed [AW-1:0] step_yh [1:0];
  logic signed [AW-1:0] step_yv [1:0];

  logic [3:0] last_x;
  logic [3:0] last_y;
  logic       row_end;
  logic       walk_last;
  logic       vector_ready;
  logic       emit;
  logic       drop_hit;
  logic       drop_done;
  logic       finish;

  assign last_x = (4'd2 << cu_width_code) - 4'd1;
  assign last_y = (4'd2 << cu_height_code) - 4'd1;
  assign row_end = walk_x == last_x;
  assign walk_last = row_end & (walk_y == last_y);

  assign tv_offset = walk_y[0] ? 3'd0 : walk_x[3:1];
  assign vector_ready = ~walk_temporal | (tv_count > {2'b00, tv_offset});
  assign drop_hit = drop_valid & walk_active & (drop_index == walk_index);

  assign emit = walk_active & ~walk_dropping & ~drop_hit & vector_ready & ~stall;
  assign drop_done = walk_dropping & (walk_vectors_left == 7'd0);
  assign finish = (emit & walk_last) | (drop_hit & ~walk_temporal) | drop_done;
  assign walker_take = setup_valid[6] & ~stall & (~walk_active | finish) & ~cu_end;

  assign tv_pop = walk_temporal & walk_active & ~stall & ~cu_end & (walk_dropping ? ((walk_vectors_left != 7'd0) & (tv_count != 5'd0)) : (emit & walk_y[0] & walk_x[0]));

  always_ff @(posedge clk) begin
    if (rst | cu_end) begin
      walk_active <= 1'b0;
      walk_dropping <= 1'b0;
    end else if (walker_take) begin
      walk_active <= 1'b1;
      walk_dropping <= 1'b0;
    end else if (finish) begin
      walk_active <= 1'b0;
      walk_dropping <= 1'b0;
    end else if (drop_hit) begin
      walk_dropping <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (walker_take) begin
      walk_index <= setup_index[6];
      walk_temporal <= setup_temporal[6];
      walk_pred <= setup_pred[6];
      // every affine subblock takes the six-tap filter, four- or six-parameter
      walk_six <= ~setup_temporal[6];
      walk_x <= '0;
      walk_y <= '0;
      walk_vectors_left <= 7'd1 << ({1'b0, cu_width_code} + {1'b0, cu_height_code});
      for (int l = 0; l < 2; l++) begin
        acc_h[l] <= param_base_h[l];
        acc_v[l] <= param_base_v[l];
        row_h[l] <= param_base_h[l];
        row_v[l] <= param_base_v[l];
        step_xh[l] <= param_step_xh[l];
        step_xv[l] <= param_step_xv[l];
        step_yh[l] <= param_step_yh[l];
        step_yv[l] <= param_step_yv[l];
      end
    end else begin
      if (tv_pop) begin
        walk_vectors_left <= walk_vectors_left - 7'd1;
      end
      if (emit) begin
        if (row_end) begin
          walk_x <= '0;
          walk_y <= walk_y + 4'd1;
          for (int l = 0; l < 2; l++) begin
            row_h[l] <= row_h[l] + step_yh[l];
            row_v[l] <= row_v[l] + step_yv[l];
            acc_h[l] <= row_h[l] + step_yh[l];
            acc_v[l] <= row_v[l] + step_yv[l];
          end
        end else begin
          walk_x <= walk_x + 4'd1;
          for (int l = 0; l < 2; l++) begin
            acc_h[l] <= acc_h[l] + step_xh[l];
            acc_v[l] <= acc_v[l] + step_xv[l];
          end
        end
      end
    end
  end

  // Output pipeline: R (vectors), C (rounded), M (clipped), X (origin),
  // T (range and bank compare), O (descriptor)
  logic [5:0] pipe_valid;

  always_ff @(posedge clk) begin
    if (rst | cu_end) begin
      pipe_valid <= '0;
    end else if (~stall) begin
      pipe_valid <= {pipe_valid[4:0], emit};
    end
  end

  assign out_valid = pipe_valid[5];

  logic [3:0] meta_index [5:0];
  logic [7:0] meta_subblock [5:0];
  logic       meta_last [5:0];
  logic [1:0] meta_pred [5:0];
  logic       meta_six [5:0];
  logic       meta_temporal [1:0];
  logic [3:0] meta_x [1:0];
  logic [3:0] meta_y [1:0];

  always_ff @(posedge clk) begin
    if (~stall) begin
      meta_index[0] <= walk_index;
      meta_subblock[0] <= 8'({4'd0, walk_y} << (3'd1 + {1'b0, cu_width_code})) | {4'd0, walk_x};
      meta_last[0] <= walk_last;
      meta_pred[0] <= walk_pred;
      meta_six[0] <= walk_six;
      meta_temporal[0] <= walk_temporal;
      meta_x[0] <= walk_x;
      meta_y[0] <= walk_y;
      for (int s = 1; s < 6; s++) begin
        meta_index[s] <= meta_index[s-1];
        meta_subblock[s] <= meta_subblock[s-1];
        meta_last[s] <= meta_last[s-1];
        meta_pred[s] <= meta_pred[s-1];
        meta_six[s] <= meta_six[s-1];
      end
      meta_temporal[1] <= meta_temporal[0];
      meta_x[1] <= meta_x[0];
      meta_y[1] <= meta_y[0];
    end
  end

  // Stage R
  logic signed [AW-1:0] r_acc [3:0];
  logic [71:0] r_vector;

  always_ff @(posedge clk) begin
    if (~stall) begin
      r_acc[0] <= acc_h[0];
      r_acc[1] <= acc_v[0];
      r_acc[2] <= acc_h[1];
      r_acc[3] <= acc_v[1];
      r_vector <= tv_vector;
    end
  end

  // Stage C: rounding (x + 64 - (x >= 0)) >> 7
  logic signed [AW-8:0] c_round [3:0];
  logic [71:0] c_vector;
  logic signed [AW-1:0] rounded [3:0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rounded[k] = r_acc[k] + AW'(63) + AW'(r_acc[k][AW-1]);
    end
  end

  always_ff @(posedge clk) begin
    if (~stall) begin
      for (int k = 0; k < 4; k++) begin
        c_round[k] <= rounded[k][AW-1:7];
      end
      c_vector <= r_vector;
    end
  end

  // Stage M: clip to 18 bits, subblock-temporal bypass
  logic signed [17:0] m_mv [3:0];
  logic signed [9:0]  m_base_x;
  logic signed [9:0]  m_base_y;

  function automatic logic signed [17:0] clip18(input logic signed [AW-8:0] value);
    if (value > (AW-7)'(131071)) begin
      return 18'sd131071;
    end
    if (value < -(AW-7)'(131072)) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  always_ff @(posedge clk) begin
    if (~stall) begin
      for (int k = 0; k < 4; k++) begin
        m_mv[k] <= meta_temporal[1] ? c_vector[18*k +: 18] : clip18(c_round[k]);
      end
      m_base_x <= 10'({2'b00, cu_left}) + 10'({meta_x[1], 2'b00}) - (meta_six[1] ? 10'sd2 : 10'sd3);
      m_base_y <= 10'({3'b000, cu_top}) + 10'({meta_y[1], 2'b00}) - (meta_six[1] ? 10'sd2 : 10'sd3);
    end
  end

  // Stage X: integer patch origin and phase
  logic signed [14:0] x_col [1:0];
  logic signed [14:0] x_row [1:0];
  logic [3:0] x_fx [1:0];
  logic [3:0] x_fy [1:0];

  always_ff @(posedge clk) begin
    if (~stall) begin
      for (int l = 0; l < 2; l++) begin
        x_col[l] <= 15'(m_base_x) + 15'(m_mv[2*l] >>> 4);
        x_row[l] <= 15'(m_base_y) + 15'(m_mv[2*l+1] >>> 4);
        x_fx[l] <= m_mv[2*l][3:0];
        x_fy[l] <= m_mv[2*l+1][3:0];
      end
    end
  end

  // Stage T: window check and bank thresholds
  logic [1:0]  t_outside;
  logic [11:1] t_above [1:0];
  logic [7:0]  t_col [1:0];
  logic [6:0]  t_row [1:0];
  logic [3:0]  t_fx [1:0];
  logic [3:0]  t_fy [1:0];

  always_ff @(posedge clk) begin
    if (~stall) begin
      for (int l = 0; l < 2; l++) begin
        t_outside[l] <= (x_col[l] < 15'sd0) | (x_col[l] > (meta_six[3] ? 15'sd135 : 15'sd133)) | (x_row[l] < 15'sd0) | (x_row[l] > (meta_six[3] ? 15'sd119 : 15'sd117));
        for (int k = 1; k < 12; k++) begin
          t_above[l][k] <= x_col[l][7:0] >= 8'(12 * k);
        end
        t_col[l] <= x_col[l][7:0];
        t_row[l] <= x_row[l][6:0];
        t_fx[l] <= x_fx[l];
        t_fy[l] <= x_fy[l];
      end
    end
  end

  // Stage O: bank and offset
  logic [3:0] bank [1:0];
  logic [3:0] o_bank [1:0];
  logic [3:0] o_off [1:0];
  logic [6:0] o_row [1:0];
  logic [3:0] o_fx [1:0];
  logic [3:0] o_fy [1:0];
  logic       o_outside;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      bank[l] = 4'd0;
      for (int k = 1; k < 12; k++) begin
        if (t_above[l][k]) begin
          bank[l] = 4'(k);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~stall) begin
      for (int l = 0; l < 2; l++) begin
        o_bank[l] <= bank[l];
        o_off[l] <= 4'(t_col[l] - 8'(bank[l] * 4'd12));
        o_row[l] <= t_row[l];
        o_fx[l] <= t_fx[l];
        o_fy[l] <= t_fy[l];
      end
      o_outside <= (meta_pred[4][0] & t_outside[0]) | (meta_pred[4][1] & t_outside[1]);
    end
  end

  assign out_index = meta_index[5];
  assign out_subblock = meta_subblock[5];
  assign out_last = meta_last[5];
  assign out_pred = meta_pred[5];
  assign out_six_tap = meta_six[5];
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
