// Subblock vectors and patch descriptors for one candidate at a time.
// The setup works through the lists of an affine candidate one after the
// other, seven cycles a list, and leaves a base vector and per-step
// increments (or the CU-centre vector on fallback) in a parameter register
// while the walker is still busy with the previous candidate. The walker
// visits the 4x4 subblocks in raster order and sends one item per list into
// a three-stage output pipeline, which rounds, clips and places the patch
// and assembles the descriptor. A bi-predicted subblock therefore takes two
// cycles, which is still twice as fast as the tiles can use it.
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
  // step (four gradients) 17 bits.
  localparam int VW = 26;
  localparam int SW = 17;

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
  logic       grad_valid;
  logic       abs_valid;
  logic       size_valid;
  logic       fallback_valid;
  logic       base_valid;
  logic       round_valid;
  logic       setup_busy;
  logic       setup_list;
  logic       setup_start;
  logic       setup_next_list;
  logic       setup_done;
  logic       cand_bi;

  assign cand_bi = cand_pred == 2'b11;
  assign setup_busy = grad_valid | abs_valid | size_valid | fallback_valid | base_valid | round_valid;
  assign setup_start = cand_valid & ~param_valid & ~setup_busy & ~cu_end;
  assign setup_next_list = round_valid & (param_pred == 2'b11) & ~setup_list;
  assign setup_done = round_valid & ~setup_next_list;
  assign cand_ready = ~cu_end & ((setup_start & (cand_temporal | ~cand_bi)) | setup_next_list);

  always_ff @(posedge clk) begin
    if (rst | cu_end) begin
      param_valid <= 1'b0;
      grad_valid <= 1'b0;
      abs_valid <= 1'b0;
      size_valid <= 1'b0;
      fallback_valid <= 1'b0;
      base_valid <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      grad_valid <= grad_load;
      abs_valid <= grad_valid;
      size_valid <= abs_valid;
      fallback_valid <= size_valid;
      base_valid <= fallback_valid;
      round_valid <= base_valid;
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

  // Gradients of one list
  logic [107:0]       cpmv;
  logic               grad_list;
  logic signed [17:0] cp0h;
  logic signed [17:0] cp0v;
  logic signed [18:0] diff1h;
  logic signed [18:0] diff1v;
  logic signed [18:0] diff2h;
  logic signed [18:0] diff2v;
  logic [2:0]         width_shift;
  logic [2:0]         height_shift;
  logic signed [22:0] grad_hx;
  logic signed [22:0] grad_vx;
  logic signed [22:0] grad_hy;
  logic signed [22:0] grad_vy;
  logic signed [17:0] grad_cp0h;
  logic signed [17:0] grad_cp0v;

  assign grad_list = setup_next_list | (cand_pred == 2'b10);
  assign cpmv = grad_list ? cand_cpmv_l1 : cand_cpmv_l0;
  assign cp0h = cpmv[17:0];
  assign cp0v = cpmv[35:18];
  assign diff1h = 19'(signed'(cpmv[53:36])) - 19'(cp0h);
  assign diff1v = 19'(signed'(cpmv[71:54])) - 19'(cp0v);
  assign diff2h = 19'(signed'(cpmv[89:72])) - 19'(cp0h);
  assign diff2v = 19'(signed'(cpmv[107:90])) - 19'(cp0v);
  assign width_shift = 3'd4 - {1'b0, width_code};
  assign height_shift = 3'd4 - {1'b0, height_code};

  logic grad_load;
  logic grad_gclk;

  assign grad_load = (setup_start & ~cand_temporal) | setup_next_list;

  msd_cgate u_grad_gate (
    .clk     (clk),
    .en      (grad_load),
    .test_en (scan_en),
    .gclk    (grad_gclk)
  );

  always_ff @(posedge grad_gclk) begin
    grad_hx <= 23'(diff1h) <<< width_shift;
    grad_vx <= 23'(diff1v) <<< width_shift;
    if (cand_six) begin
      grad_hy <= 23'(diff2h) <<< height_shift;
      grad_vy <= 23'(diff2v) <<< height_shift;
    end else begin
      grad_hy <= -(23'(diff1v) <<< width_shift);
      grad_vy <= 23'(diff1h) <<< width_shift;
    end
    grad_cp0h <= cp0h;
    grad_cp0v <= cp0v;
  end

  // Reference block sizes
  // A size only matters up to 16 samples beyond the minimum, so each
  // saturates at 31 and the fallback outcome is unchanged. The magnitudes,
  // sizes, fallback, base sum and rounding each take a cycle, because the
  // setup has time and the mapped adders are slow.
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
    .en      (grad_valid),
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
    if (abs_valid) begin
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
  logic [10:0] area_0;
  logic [10:0] area_1;
  logic        fallback;
  logic        fallback_q;

  assign area_0 = (11'(size_0) + 11'd9) * (11'(size_1) + 11'd9);
  assign area_1 = (11'(size_2) + 11'd9) * (11'(size_3) + 11'd9);
  assign fallback = (param_pred == 2'b11) ? (area_0 > 11'd225) : ((area_0 > 11'd165) | (area_1 > 11'd165));

  always_ff @(posedge clk) begin
    if (size_valid) begin
      fallback_q <= fallback;
    end
  end

  // Base vector
  // The first subblock's centre (2, 2) and the CU centre differ only in the
  // shifts, so one carry-save row and one adder serve both.
  function automatic logic [29:0] add3(input logic [29:0] x, input logic [29:0] y, input logic [29:0] z);
    logic [29:0] sum_bits;
    logic [29:0] carry_bits;
    sum_bits = x ^ y ^ z;
    carry_bits = {(x[28:0] & y[28:0]) | (x[28:0] & z[28:0]) | (y[28:0] & z[28:0]), 1'b0};
    return sum_bits + carry_bits;
  endfunction

  logic [2:0]         half_width_shift;
  logic [2:0]         half_height_shift;
  logic [2:0]         base_x_shift;
  logic [2:0]         base_y_shift;
  logic signed [29:0] base_h;
  logic signed [29:0] base_v;
  logic               base_gclk;

  assign half_width_shift = 3'd2 + {1'b0, width_code};
  assign half_height_shift = 3'd2 + {1'b0, height_code};
  assign base_x_shift = fallback_q ? half_width_shift : 3'd1;
  assign base_y_shift = fallback_q ? half_height_shift : 3'd1;

  msd_cgate u_base_gate (
    .clk     (clk),
    .en      (fallback_valid),
    .test_en (scan_en),
    .gclk    (base_gclk)
  );

  always_ff @(posedge base_gclk) begin
    base_h <= add3(30'(grad_cp0h) <<< 7, 30'(grad_hx) <<< base_x_shift, 30'(grad_hy) <<< base_y_shift);
    base_v <= add3(30'(grad_cp0v) <<< 7, 30'(grad_vx) <<< base_x_shift, 30'(grad_vy) <<< base_y_shift);
  end

  // Rounding and clipping of the CU-centre vector
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic signed [17:0] round_clip(input logic signed [29:0] value);
    logic [29:0]        sum;
    logic signed [22:0] rounded;
    sum = value + 30'd63 + 30'(value[29]);
    rounded = sum[29:7];
    if (rounded > 23'sd131071) begin
      return 18'sd131071;
    end
    if (rounded < -23'sd131072) begin
      return -18'sd131072;
    end
    return rounded[17:0];
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  logic signed [17:0] centre_h;
  logic signed [17:0] centre_v;

  always_ff @(posedge clk) begin
    if (base_valid) begin
      centre_h <= round_clip(base_h);
      centre_v <= round_clip(base_v);
    end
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
      .en      (round_valid & (setup_list == 1'(l))),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (fallback_q) begin
        base_h_q <= VW'(centre_h) <<< 7;
        base_v_q <= VW'(centre_v) <<< 7;
        step_xh_q <= '0;
        step_xv_q <= '0;
        step_yh_q <= '0;
        step_yv_q <= '0;
      end else begin
        base_h_q <= base_h[VW-1:0];
        base_v_q <= base_v[VW-1:0];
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
  logic       walk_dropping;
  logic [3:0] walk_index;
  logic       walk_temporal;
  logic [1:0] walk_pred;
  logic       item_list_q;
  logic [3:0] walk_x;
  logic [3:0] walk_y;
  logic [6:0] walk_vectors_left;
  logic signed [VW-1:0] acc_h [1:0];
  logic signed [VW-1:0] acc_v [1:0];
  logic signed [VW-1:0] row_h [1:0];
  logic signed [VW-1:0] row_v [1:0];
  logic signed [SW-1:0] step_xh [1:0];
  logic signed [SW-1:0] step_xv [1:0];
  logic signed [SW-1:0] step_yh [1:0];
  logic signed [SW-1:0] step_yv [1:0];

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
  assign row_end = walk_x == last_x;
  assign walk_last = row_end & (walk_y == last_y);
  assign item_list = item_list_q;
  assign item_first = ~(walk_bi & item_list_q);
  assign item_complete = ~walk_bi | item_list_q;

  assign tv_offset = walk_y[0] ? 3'd0 : walk_x[3:1];
  assign vector_ready = ~walk_temporal | (tv_count > {2'b00, tv_offset});
  assign drop_hit = drop_valid & walk_active & (drop_index == walk_index);

  assign emit = walk_active & ~walk_dropping & ~drop_hit & vector_ready & ~stall;
  assign advance = emit & item_complete;
  assign drop_done = walk_dropping & (walk_vectors_left == 7'd0);
  assign finish = (advance & walk_last) | (drop_hit & ~walk_temporal) | drop_done;
  assign walker_take = param_valid & ~stall & (~walk_active | finish) & ~cu_end;

  assign tv_pop = walk_temporal & walk_active & ~stall & ~cu_end & (walk_dropping ? ((walk_vectors_left != 7'd0) & (tv_count != 5'd0)) : (advance & walk_y[0] & walk_x[0]));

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

  // One adder per component: along the row from the last subblock, or down
  // from the start of the row.
  // Only the item's list moves, so one adder pair serves both lists.
  logic signed [VW-1:0] next_h;
  logic signed [VW-1:0] next_v;

  assign next_h = (row_end ? row_h[item_list] : acc_h[item_list]) + VW'(row_end ? step_yh[item_list] : step_xh[item_list]);
  assign next_v = (row_end ? row_v[item_list] : acc_v[item_list]) + VW'(row_end ? step_yv[item_list] : step_xv[item_list]);

  always_ff @(posedge clk) begin
    if (walker_take) begin
      walk_index <= param_index;
      walk_temporal <= param_temporal;
      walk_pred <= param_pred;
      item_list_q <= param_pred == 2'b10;
      walk_x <= '0;
      walk_y <= '0;
      walk_vectors_left <= 7'd1 << ({1'b0, width_code} + {1'b0, height_code});
    end else begin
      if (tv_pop) begin
        walk_vectors_left <= walk_vectors_left - 7'd1;
      end
      if (emit & walk_bi) begin
        item_list_q <= ~item_list_q;
      end
      if (advance) begin
        walk_x <= row_end ? 4'd0 : walk_x + 4'd1;
        if (row_end) begin
          walk_y <= walk_y + 4'd1;
        end
      end
    end
  end

  // Walker vectors, clocked only when they load or move
  for (genvar l = 0; l < 2; l++) begin : g_walk
    logic                 acc_gclk;
    logic                 row_gclk;
    logic                 step_gclk;
    logic signed [VW-1:0] acc_h_q;
    logic signed [VW-1:0] acc_v_q;
    logic signed [VW-1:0] row_h_q;
    logic signed [VW-1:0] row_v_q;
    logic signed [SW-1:0] step_xh_q;
    logic signed [SW-1:0] step_xv_q;
    logic signed [SW-1:0] step_yh_q;
    logic signed [SW-1:0] step_yv_q;

    msd_cgate u_acc_gate (
      .clk     (clk),
      .en      (walker_take | (emit & (item_list == 1'(l)))),
      .test_en (scan_en),
      .gclk    (acc_gclk)
    );

    msd_cgate u_row_gate (
      .clk     (clk),
      .en      (walker_take | (emit & row_end & (item_list == 1'(l)))),
      .test_en (scan_en),
      .gclk    (row_gclk)
    );

    msd_cgate u_step_gate (
      .clk     (clk),
      .en      (walker_take),
      .test_en (scan_en),
      .gclk    (step_gclk)
    );

    always_ff @(posedge acc_gclk) begin
      acc_h_q <= walker_take ? param_base_h[l] : next_h;
      acc_v_q <= walker_take ? param_base_v[l] : next_v;
    end

    always_ff @(posedge row_gclk) begin
      row_h_q <= walker_take ? param_base_h[l] : next_h;
      row_v_q <= walker_take ? param_base_v[l] : next_v;
    end

    always_ff @(posedge step_gclk) begin
      step_xh_q <= param_step_xh[l];
      step_xv_q <= param_step_xv[l];
      step_yh_q <= param_step_yh[l];
      step_yv_q <= param_step_yv[l];
    end

    assign acc_h[l] = acc_h_q;
    assign acc_v[l] = acc_v_q;
    assign row_h[l] = row_h_q;
    assign row_v[l] = row_v_q;
    assign step_xh[l] = step_xh_q;
    assign step_xv[l] = step_xv_q;
    assign step_yh[l] = step_yh_q;
    assign step_yv[l] = step_yv_q;
  end

  // Output pipeline, one list a cycle: V (rounded and clipped vector),
  // P (patch origin, window and bank compares), O (descriptor)
  logic gclk;

  msd_cgate u_gate (
    .clk     (clk),
    .en      (~stall | rst | cu_end),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  logic [1:0] pipe_valid;
  logic       o_valid;

  // Stage V
  logic signed [VW-1:0] item_h;
  logic signed [VW-1:0] item_v;
  logic signed [17:0]   item_tv_h;
  logic signed [17:0]   item_tv_v;

  // verilator lint_off UNUSEDSIGNAL
  function automatic logic signed [17:0] round_clip_walk(input logic signed [VW-1:0] value);
    logic [VW-1:0]        sum;
    logic signed [VW-8:0] rounded;
    sum = value + VW'(63) + VW'(value[VW-1]);
    rounded = sum[VW-1:7];
    if (rounded > 19'sd131071) begin
      return 18'sd131071;
    end
    if (rounded < -19'sd131072) begin
      return -18'sd131072;
    end
    return rounded[17:0];
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  assign item_h = acc_h[item_list];
  assign item_v = acc_v[item_list];
  // queued vectors carry a 9-bit whole-sample part and the phase
  assign item_tv_h = 18'(signed'(item_list ? tv_vector[38:26] : tv_vector[12:0]));
  assign item_tv_v = 18'(signed'(item_list ? tv_vector[51:39] : tv_vector[25:13]));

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
    v_mv_h <= walk_temporal ? item_tv_h : round_clip_walk(item_h);
    v_mv_v <= walk_temporal ? item_tv_v : round_clip_walk(item_v);
    v_index <= walk_index;
    v_subblock <= 8'({4'd0, walk_y} << (3'd1 + {1'b0, width_code})) | {4'd0, walk_x};
    v_last <= walk_last;
    v_pred <= walk_pred;
    // every affine subblock takes the six-tap filter, four- or six-parameter
    v_six <= ~walk_temporal;
    v_list <= item_list;
    v_first <= item_first;
    v_complete <= item_complete;
    v_x <= walk_x;
    v_y <= walk_y;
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
      pipe_valid <= {pipe_valid[0], emit};
      o_valid <= pipe_valid[1] & p_complete;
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
    if (pipe_valid[1]) begin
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
