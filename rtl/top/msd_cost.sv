// Candidate cost, abort, retirement and the CU decision.
//
// SADs from the tiles are captured, summed per tag in carry-save form and
// added to the tag's running cost in the one-cycle accumulate-and-compare,
// which also compares every cost in flight with the best retired cost, so a
// new best aborts whatever SADs arrive. The comparisons are registered with
// the new cost, and abort, retirement and skip act on them in the next
// cycle. Candidates retire in list order. Aborts leave on the tile broadcast
// one tag per cycle, and a skip sends one flush for all tags. A tag is free
// again once its candidate is resolved, its abort is five cycles old and no
// tile shows it busy.
module msd_cost (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               skip_enable,
  input  logic               abort_enable,

  // CU header from intake, load state, decision queue
  input  logic               cu_valid,
  input  logic [1:0]         cu_width_code,
  input  logic [1:0]         cu_height_code,
  input  logic [3:0]         cu_count,
  input  logic [7:0]         cu_id,
  input  logic               source_done,
  input  logic               queue_full,
  output logic               cu_start,
  output logic               cu_end,
  output logic               cu_busy,

  // threshold table entry of the CU's QP
  input  logic [11:0]        threshold_entry,

  // dispatch
  input  logic               start_valid,
  input  logic [1:0]         start_tag,
  input  logic [3:0]         start_index,
  input  logic               range_valid,
  input  logic [1:0]         range_tag,
  input  logic [11:0][3:0]   work,
  output logic [3:0]         tag_free,
  output logic [3:0]         tag_stop,

  // tiles
  input  logic [11:0]        sad_valid,
  input  logic [11:0][1:0]   sad_tag,
  input  logic [11:0][13:0]  sad_value,
  input  logic [11:0][3:0]   tag_busy,
  output logic               abort_valid,
  output logic [1:0]         abort_tag,
  output logic               abort_flush,

  // decision
  output logic               dec_valid,
  input  logic               dec_ready,
  output logic [35:0]        dec_word,

  // statistics
  output logic               count_retire,
  output logic [2:0]         count_abort,
  output logic               count_range,
  output logic [3:0]         count_sad
);

  localparam int SUM_WIDTH = 18;
  localparam int COST_WIDTH = 22;

  // CU state
  logic                    cu_start_q;
  logic                    source_ready_q;
  logic                    cu_start_next;
  logic                    cu_busy_q;
  logic                    cu_active_q;
  logic                    cu_end_q;
  logic [4:0]              cand_total_q;
  logic [7:0]              cu_id_q;
  logic [8:0]              nsub_q;
  logic [3:0]              size_shift_q;
  logic                    threshold_wait_q;
  logic                    threshold_load_q;
  logic [11:0]             entry_q;
  logic                    skip_enable_q;
  logic                    abort_enable_q;
  logic [20:0]             threshold_q;
  logic [4:0]              retire_ptr_q;
  logic [15:0]             resolved_q;
  logic                    skip_q;
  logic                    flushed_q;
  logic                    best_valid_q;
  logic [COST_WIDTH-1:0]   best_cost_q;
  logic [3:0]              best_index_q;
  logic                    best_changed_q;

  // tag state
  logic [3:0]                       active_q;
  logic [3:0]                       stop_q;
  logic [3:0]                       pending_q;
  logic [3:0][2:0]                  hold_q;
  logic [3:0][3:0]                  index_q;
  logic [3:0][8:0]                  returned_q;
  logic [3:0]                       done_q;
  logic [3:0]                       busy_any_q;
  logic [3:0]                       exceed_q;
  logic [3:0]                       lower_q;
  logic [3:0]                       under_q;

  // SAD pipeline
  logic [11:0]                      capture_valid_q;
  logic [11:0][1:0]                 capture_tag_q;
  logic [11:0][13:0]                capture_value_q;
  logic [3:0][SUM_WIDTH-1:0]        sum_s_q;
  logic [3:0][SUM_WIDTH-1:0]        sum_c_q;
  logic [3:0][3:0]                  sum_count_q;

  // broadcast
  logic                    abort_valid_q;
  logic [1:0]              abort_tag_q;
  logic                    abort_flush_q;

  // statistics
  logic                    count_retire_q;
  logic [2:0]              count_abort_q;
  logic                    count_range_q;
  logic [3:0]              count_sad_q;

  // combinational
  logic [3:0]                       start_hit;
  logic [3:0]                       range_hit;
  logic [3:0]                       cost_abort;
  logic [3:0][COST_WIDTH-1:0]       cost_value;
  logic [3:0][8:0]                  returned_next;
  logic [11:0][3:0]                 take;
  logic [1:0]                       retire_tag;
  logic                             retire_resolved;
  logic                             retire_here;
  logic                             retire;
  logic                             retire_lower;
  logic                             retire_skip;
  logic [COST_WIDTH-1:0]            retire_cost;
  logic [3:0]                       retire_onehot;
  logic                             decide;
  logic [3:0]                       abort_candidates;
  logic                             abort_send;
  logic [1:0]                       abort_pick;
  logic [3:0]                       abort_pick_onehot;
  logic                             flush;
  logic [3:0]                       sad_total;

  // CU start and size
  assign cu_start_next = cu_valid & source_ready_q & ~queue_full & ~cu_busy_q & ~cu_start_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cu_start_q <= 1'b0;
      threshold_wait_q <= 1'b0;
      threshold_load_q <= 1'b0;
      source_ready_q <= 1'b0;
    end else begin
      cu_start_q <= cu_start_next;
      threshold_wait_q <= cu_start_q;
      threshold_load_q <= threshold_wait_q;
      if (source_done) begin
        source_ready_q <= 1'b1;
      end else if (cu_start_next) begin
        source_ready_q <= 1'b0;
      end
    end
  end

  logic cu_gclk;

  msd_cgate u_cu_gate (
    .clk     (clk),
    .en      (cu_start_next),
    .test_en (scan_en),
    .gclk    (cu_gclk)
  );

  always_ff @(posedge cu_gclk) begin
    cand_total_q <= {1'b0, cu_count} + 5'd1;
    cu_id_q <= cu_id;
    nsub_q <= 9'd4 << ({1'b0, cu_width_code} + {1'b0, cu_height_code});
    size_shift_q <= {2'b00, cu_width_code} + {2'b00, cu_height_code} + 4'd2;
  end

  // The register block sits at the west end, so its outputs are registered
  // here first. The table entry of the CU's QP, read at the start, arrives
  // two cycles later.
  always_ff @(posedge clk) begin
    entry_q <= threshold_entry;
    skip_enable_q <= skip_enable;
    abort_enable_q <= abort_enable;
  end

  logic threshold_gclk;

  msd_cgate u_threshold_gate (
    .clk     (clk),
    .en      (threshold_load_q),
    .test_en (scan_en),
    .gclk    (threshold_gclk)
  );

  always_ff @(posedge threshold_gclk) begin
    threshold_q <= {9'd0, entry_q} << size_shift_q;
  end

  // tile SAD capture, work outstanding only
  always_ff @(posedge clk) begin
    for (int t = 0; t < 12; t++) begin
      if (rst) begin
        capture_valid_q[t] <= 1'b0;
      end else begin
        capture_valid_q[t] <= sad_valid[t] & work[t][sad_tag[t]];
      end
      capture_tag_q[t] <= sad_tag[t];
      capture_value_q[t] <= sad_value[t];
    end
  end

  // per-tag carry-save sum
  for (genvar t = 0; t < 12; t++) begin : g_take
    for (genvar g = 0; g < 4; g++) begin : g_tag
      assign take[t][g] = capture_valid_q[t] & (capture_tag_q[t] == 2'(g)) & active_q[g] & ~stop_q[g];
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_sum
    logic [11:0][SUM_WIDTH-1:0] operand;
    logic [7:0][SUM_WIDTH-1:0]  level1;
    logic [5:0][SUM_WIDTH-1:0]  level2;
    logic [3:0][SUM_WIDTH-1:0]  level3;
    logic [2:0][SUM_WIDTH-1:0]  level4;
    logic [SUM_WIDTH-1:0]       final_s;
    logic [SUM_WIDTH-1:0]       final_c;
    logic [3:0]                 count;

    for (genvar t = 0; t < 12; t++) begin : g_operand
      assign operand[t] = {4'd0, capture_value_q[t] & {14{take[t][g]}}};
    end

    // 12 to 8
    for (genvar k = 0; k < 4; k++) begin : g_level1
      assign level1[2*k] = operand[3*k] ^ operand[3*k+1] ^ operand[3*k+2];
      assign level1[2*k+1] = {(operand[3*k][SUM_WIDTH-2:0] & operand[3*k+1][SUM_WIDTH-2:0])
                             | (operand[3*k][SUM_WIDTH-2:0] & operand[3*k+2][SUM_WIDTH-2:0])
                             | (operand[3*k+1][SUM_WIDTH-2:0] & operand[3*k+2][SUM_WIDTH-2:0]), 1'b0};
    end

    // 8 to 6
    for (genvar k = 0; k < 2; k++) begin : g_level2
      assign level2[2*k] = level1[3*k] ^ level1[3*k+1] ^ level1[3*k+2];
      assign level2[2*k+1] = {(level1[3*k][SUM_WIDTH-2:0] & level1[3*k+1][SUM_WIDTH-2:0])
                             | (level1[3*k][SUM_WIDTH-2:0] & level1[3*k+2][SUM_WIDTH-2:0])
                             | (level1[3*k+1][SUM_WIDTH-2:0] & level1[3*k+2][SUM_WIDTH-2:0]), 1'b0};
    end
    assign level2[4] = level1[6];
    assign level2[5] = level1[7];

    // 6 to 4
    for (genvar k = 0; k < 2; k++) begin : g_level3
      assign level3[2*k] = level2[3*k] ^ level2[3*k+1] ^ level2[3*k+2];
      assign level3[2*k+1] = {(level2[3*k][SUM_WIDTH-2:0] & level2[3*k+1][SUM_WIDTH-2:0])
                             | (level2[3*k][SUM_WIDTH-2:0] & level2[3*k+2][SUM_WIDTH-2:0])
                             | (level2[3*k+1][SUM_WIDTH-2:0] & level2[3*k+2][SUM_WIDTH-2:0]), 1'b0};
    end

    // 4 to 3 to 2
    assign level4[0] = level3[0] ^ level3[1] ^ level3[2];
    assign level4[1] = {(level3[0][SUM_WIDTH-2:0] & level3[1][SUM_WIDTH-2:0])
                       | (level3[0][SUM_WIDTH-2:0] & level3[2][SUM_WIDTH-2:0])
                       | (level3[1][SUM_WIDTH-2:0] & level3[2][SUM_WIDTH-2:0]), 1'b0};
    assign level4[2] = level3[3];
    assign final_s = level4[0] ^ level4[1] ^ level4[2];
    assign final_c = {(level4[0][SUM_WIDTH-2:0] & level4[1][SUM_WIDTH-2:0])
                     | (level4[0][SUM_WIDTH-2:0] & level4[2][SUM_WIDTH-2:0])
                     | (level4[1][SUM_WIDTH-2:0] & level4[2][SUM_WIDTH-2:0]), 1'b0};

    always_comb begin
      count = 4'd0;
      for (int t = 0; t < 12; t++) begin
        count = count + {3'd0, take[t][g]};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        sum_s_q[g] <= '0;
        sum_c_q[g] <= '0;
        sum_count_q[g] <= 4'd0;
      end else begin
        sum_s_q[g] <= final_s;
        sum_c_q[g] <= final_c;
        sum_count_q[g] <= count;
      end
    end
  end

  // accumulate and compare
  // A running cost is kept in three parts of 8, 7 and 7 bits, each with the
  // carry out of the part below it still to be added, so that the one-cycle
  // loop holds no carry chain longer than a part. The comparisons take the
  // parts, the pending carries and the sum as carry-save rows, and their
  // carry chains are split in two 12-bit halves, the high half formed for
  // both carries in.
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic carry_out(input logic [23:0] a, input logic [23:0] b, input logic carry_in);
    logic [12:0] low;
    logic [12:0] high_0;
    logic [12:0] high_1;
    low = 13'(a[11:0]) + 13'(b[11:0]) + 13'(carry_in);
    high_0 = 13'(a[23:12]) + 13'(b[23:12]);
    high_1 = 13'(a[23:12]) + 13'(b[23:12]) + 13'd1;
    return low[12] ? high_1[12] : high_0[12];
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  function automatic logic [47:0] carry_save(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    return {(a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]), 1'b0, a ^ b ^ c};
  endfunction

  logic [23:0] threshold_wide;

  assign threshold_wide = 24'(threshold_q);

  for (genvar g = 0; g < 4; g++) begin : g_accumulate
    logic [7:0]  cost_low_q;
    logic [6:0]  cost_middle_q;
    logic [6:0]  cost_high_q;
    logic [1:0]  carry_middle_q;
    logic [1:0]  carry_high_q;
    logic [9:0]  low_sum;
    logic [8:0]  middle_sum;
    logic [6:0]  high_sum;
    logic [7:0]  middle_value;
    logic [6:0]  high_value;
    logic [23:0] sum_s_wide;
    logic [23:0] sum_c_wide;
    logic [47:0] partial;
    logic [47:0] new_cost;
    logic [23:0] new_s;
    logic [23:0] new_c;
    logic [47:0] over_rows;
    // verilator lint_off UNUSEDSIGNAL
    logic [47:0] level_rows;
    // verilator lint_on UNUSEDSIGNAL
    logic [47:0] under_rows;
    logic        over;
    logic        level;
    logic        under;

    // A cost never reaches 2^22, so the high part never overflows
    assign low_sum = 10'(cost_low_q) + 10'(sum_s_q[g][7:0]) + 10'(sum_c_q[g][7:0]);
    assign middle_sum = 9'(cost_middle_q) + 9'(sum_s_q[g][14:8]) + 9'(sum_c_q[g][14:8]) + 9'(carry_middle_q);
    assign high_sum = cost_high_q + 7'(sum_s_q[g][17:15]) + 7'(sum_c_q[g][17:15]) + 7'(carry_high_q);

    always_ff @(posedge clk) begin
      if (start_hit[g]) begin
        cost_low_q <= '0;
        cost_middle_q <= '0;
        cost_high_q <= '0;
        carry_middle_q <= '0;
        carry_high_q <= '0;
      end else begin
        cost_low_q <= low_sum[7:0];
        cost_middle_q <= middle_sum[6:0];
        cost_high_q <= high_sum;
        carry_middle_q <= low_sum[9:8];
        carry_high_q <= middle_sum[8:7];
      end
    end

    // the cost with its pending carries added, for retirement
    assign middle_value = {1'b0, cost_middle_q} + 8'(carry_middle_q);
    assign high_value = cost_high_q + 7'(carry_high_q) + 7'(middle_value[7]);
    assign cost_value[g] = {high_value, middle_value[6:0], cost_low_q};

    // new cost as two rows
    assign sum_s_wide = {6'd0, sum_s_q[g]};
    assign sum_c_wide = {6'd0, sum_c_q[g]};
    assign partial = carry_save({2'd0, cost_high_q, cost_middle_q, cost_low_q}, sum_s_wide, sum_c_wide);
    assign new_cost = carry_save(partial[23:0], partial[47:24], {7'd0, carry_high_q, 5'd0, carry_middle_q, 8'd0});
    assign new_s = new_cost[23:0];
    assign new_c = new_cost[47:24];

    // new cost > best: the carry out of cost + (2^24 - 1 - best)
    assign over_rows = carry_save(new_s, new_c, {2'b11, ~best_cost_q});
    assign over = carry_out(over_rows[23:0], over_rows[47:24], 1'b0);

    // new cost == best: cost + (2^23 - 1 - best) is all ones below bit 23,
    // which holds exactly when the two rows have no bit in common
    assign level_rows = carry_save(new_s, new_c, {2'b01, ~best_cost_q});
    assign level = &(level_rows[22:0] ^ level_rows[46:24]);

    // new cost < threshold: the carry out of threshold + ~cost + 1
    assign under_rows = carry_save(threshold_wide, ~new_s, ~new_c);
    assign under = carry_out(under_rows[23:0], under_rows[47:24], 1'b1);

    always_ff @(posedge clk) begin
      if (rst) begin
        exceed_q[g] <= 1'b0;
      end else begin
        exceed_q[g] <= over & best_valid_q & ~start_hit[g];
      end
      lower_q[g] <= ~over & ~level;
      under_q[g] <= under;
    end

    assign cost_abort[g] = exceed_q[g] & abort_enable_q & active_q[g] & ~stop_q[g] & cu_active_q;
    assign returned_next[g] = returned_q[g] + {5'd0, sum_count_q[g]};
    assign start_hit[g] = start_valid & (start_tag == 2'(g)) & ~flushed_q;
    assign range_hit[g] = range_valid & (range_tag == 2'(g)) & active_q[g] & ~stop_q[g] & ~cost_abort[g];
  end

  // in-order retirement
  assign retire_tag = retire_ptr_q[1:0];
  assign retire_cost = cost_value[retire_tag];
  assign retire_resolved = resolved_q[retire_ptr_q[3:0]];
  assign retire_here = active_q[retire_tag] & ~stop_q[retire_tag] & done_q[retire_tag]
                       & (index_q[retire_tag] == retire_ptr_q[3:0]);
  // A candidate never retires in the cycle after the best has changed,
  // because its comparisons were then made against the earlier best.
  assign retire = cu_active_q & (retire_ptr_q != cand_total_q) & ~retire_resolved & retire_here
                  & ~cost_abort[retire_tag] & ~best_changed_q;
  assign retire_lower = ~best_valid_q | lower_q[retire_tag];
  assign retire_skip = retire & skip_enable_q & under_q[retire_tag];
  assign retire_onehot = {3'd0, retire} << retire_tag;
  assign flush = retire_skip;

  // The decision goes straight into the queue, which always has room for
  // it, because a CU starts only while the queue is not full.
  assign decide = cu_active_q & (retire_ptr_q == cand_total_q) & dec_ready;

  // A skip flushes the CU. A start that the dispatch issued in the cycle of
  // the flush, or later until the CU ends, belongs to the flushed CU: the
  // dispatch kills its candidate, so no SAD of it returns, and it must not
  // make its tag live again. From the flush until cu_end no start changes
  // tag state, so the end of the CU leaves every tag free. Range reports
  // and cost aborts act only on live tags, which the flush has cleared.
  always_ff @(posedge clk) begin
    if (rst | cu_end_q) begin
      flushed_q <= 1'b0;
    end else if (flush) begin
      flushed_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cu_busy_q <= 1'b0;
      cu_active_q <= 1'b0;
      cu_end_q <= 1'b0;
      retire_ptr_q <= 5'd0;
      resolved_q <= 16'd0;
      skip_q <= 1'b0;
      best_valid_q <= 1'b0;
      best_changed_q <= 1'b0;
    end else begin
      cu_end_q <= decide;
      best_changed_q <= retire & retire_lower;
      if (cu_start_q) begin
        cu_busy_q <= 1'b1;
        cu_active_q <= 1'b1;
        retire_ptr_q <= 5'd0;
        resolved_q <= 16'd0;
        skip_q <= 1'b0;
        best_valid_q <= 1'b0;
      end else begin
        for (int g = 0; g < 4; g++) begin
          if (cost_abort[g] | range_hit[g]) begin
            resolved_q[index_q[g]] <= 1'b1;
          end
        end
        if (retire_skip) begin
          skip_q <= 1'b1;
          retire_ptr_q <= cand_total_q;
        end else if (retire | (cu_active_q & (retire_ptr_q != cand_total_q) & retire_resolved)) begin
          retire_ptr_q <= retire_ptr_q + 5'd1;
        end
        if (retire & retire_lower) begin
          best_valid_q <= 1'b1;
        end
        if (decide) begin
          cu_active_q <= 1'b0;
          cu_busy_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire & retire_lower) begin
      best_cost_q <= retire_cost;
      best_index_q <= retire_ptr_q[3:0];
    end
  end

  assign dec_word[7:0] = cu_id_q;
  assign dec_word[11:8] = best_valid_q ? best_index_q : 4'd0;
  assign dec_word[12] = skip_q;
  assign dec_word[13] = ~best_valid_q;
  assign dec_word[35:14] = best_valid_q ? best_cost_q : '0;

  // abort broadcast, one tag per cycle
  assign abort_candidates = pending_q | cost_abort | range_hit;
  assign abort_send = |abort_candidates;

  always_comb begin
    abort_pick = 2'd0;
    for (int g = 3; g >= 0; g--) begin
      if (abort_candidates[g]) begin
        abort_pick = 2'(g);
      end
    end
  end

  assign abort_pick_onehot = {3'd0, abort_send} << abort_pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_valid_q <= 1'b0;
      abort_flush_q <= 1'b0;
      abort_tag_q <= 2'd0;
    end else begin
      abort_valid_q <= flush | abort_send;
      abort_flush_q <= flush;
      abort_tag_q <= abort_pick;
    end
  end

  // tag state
  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      if (rst) begin
        active_q[g] <= 1'b0;
        stop_q[g] <= 1'b0;
        pending_q[g] <= 1'b0;
        hold_q[g] <= 3'd0;
        done_q[g] <= 1'b0;
        busy_any_q[g] <= 1'b0;
      end else begin
        busy_any_q[g] <= tag_busy[0][g] | tag_busy[1][g] | tag_busy[2][g] | tag_busy[3][g]
                         | tag_busy[4][g] | tag_busy[5][g] | tag_busy[6][g] | tag_busy[7][g]
                         | tag_busy[8][g] | tag_busy[9][g] | tag_busy[10][g] | tag_busy[11][g];
        done_q[g] <= (returned_next[g] == nsub_q) & ~start_hit[g];
        if (hold_q[g] != 3'd0) begin
          hold_q[g] <= hold_q[g] - 3'd1;
        end
        if (flush) begin
          active_q[g] <= 1'b0;
          stop_q[g] <= stop_q[g] | active_q[g];
          pending_q[g] <= 1'b0;
          hold_q[g] <= 3'd5;
        end else if (start_hit[g]) begin
          active_q[g] <= 1'b1;
          stop_q[g] <= 1'b0;
        end else begin
          if (cost_abort[g] | range_hit[g]) begin
            active_q[g] <= 1'b0;
            stop_q[g] <= 1'b1;
          end
          if (retire_onehot[g]) begin
            active_q[g] <= 1'b0;
          end
          pending_q[g] <= abort_candidates[g] & ~abort_pick_onehot[g];
          if (abort_pick_onehot[g]) begin
            hold_q[g] <= 3'd5;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      if (start_hit[g]) begin
        index_q[g] <= start_index;
        returned_q[g] <= 9'd0;
      end else begin
        returned_q[g] <= returned_next[g];
      end
    end
  end

  // statistics
  always_comb begin
    sad_total = 4'd0;
    for (int g = 0; g < 4; g++) begin
      sad_total = sad_total + sum_count_q[g];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_retire_q <= 1'b0;
      count_abort_q <= 3'd0;
      count_range_q <= 1'b0;
      count_sad_q <= 4'd0;
    end else begin
      count_retire_q <= retire;
      count_abort_q <= {2'd0, cost_abort[0]} + {2'd0, cost_abort[1]} + {2'd0, cost_abort[2]} + {2'd0, cost_abort[3]};
      count_range_q <= |range_hit;
      count_sad_q <= sad_total;
    end
  end

  assign cu_start = cu_start_q;
  assign cu_end = cu_end_q;
  assign cu_busy = cu_busy_q;
  assign tag_free = ~active_q & ~pending_q & ~busy_any_q & ~start_hit
                    & {hold_q[3] == 3'd0, hold_q[2] == 3'd0, hold_q[1] == 3'd0, hold_q[0] == 3'd0};
  assign tag_stop = stop_q;
  assign abort_valid = abort_valid_q;
  assign abort_tag = abort_tag_q;
  assign abort_flush = abort_flush_q;
  assign dec_valid = decide;
  assign count_retire = count_retire_q;
  assign count_abort = count_abort_q;
  assign count_range = count_range_q;
  assign count_sad = count_sad_q;

endmodule
