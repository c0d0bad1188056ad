// Candidate port, CU header and candidate records.
// Beats enter a two-entry buffer so that cand_ready comes from a flop, and
// the parser walks them by count: a CU header, then one record per
// candidate. Affine records are held in one candidate register until vector
// derivation takes them, and subblock-temporal vectors go into a short queue
// that vector derivation reads by offset and pops one 8x8 entry at a time.
// After cu_end the rest of the CU is parsed and thrown away at one beat per
// cycle, so the next CU header is found by counting, never by searching.
// A queued vector keeps only its phase and its whole-sample part saturated to
// 9 bits, because a patch further out than 255 samples is outside the window
// either way.
module msd_intake #(
  parameter int VECTOR_DEPTH = 10
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         port_close,

  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [127:0] cand_data,

  input  logic         cu_start,
  input  logic         cu_end,
  output logic         cu_valid,
  output logic         cu_running,
  output logic [1:0]   cu_width_code,
  output logic [1:0]   cu_height_code,
  output logic [5:0]   cu_qp,
  output logic [3:0]   cu_count,
  output logic [7:0]   cu_left,
  output logic [6:0]   cu_top,
  output logic [7:0]   cu_id,

  output logic         next_valid,
  input  logic         next_ready,
  output logic [3:0]   next_index,
  output logic         next_temporal,
  output logic [1:0]   next_pred,
  output logic         next_six,
  output logic [107:0] next_cpmv_l0,
  output logic [107:0] next_cpmv_l1,

  output logic [4:0]   tv_count,
  input  logic [2:0]   tv_offset,
  output logic [51:0]  tv_vector,
  input  logic         tv_pop
);

  typedef enum logic [2:0] {
    PARSE_HEADER,
    PARSE_CAND,
    PARSE_SECOND,
    PARSE_VECTORS,
    PARSE_DONE
  } parse_state_t;

  // Beat buffer
  logic [127:0] beat [1:0];
  logic         beat_write;
  logic         beat_read;
  logic [1:0]   beat_count;
  logic [1:0]   beat_count_next;
  logic         head_valid;
  // bits [124:111] carry no field in any beat type
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0] head;
  // verilator lint_on UNUSEDSIGNAL
  logic         take;
  logic         ready_q;

  // The close flag masks the port flop from the second edge of a reset on
  assign cand_ready = ready_q & ~port_close;
  assign beat_write = cand_valid & cand_ready;
  assign head_valid = beat_count != 2'd0;
  assign head = beat[beat_read];
  assign beat_count_next = beat_count + {1'b0, beat_write} - {1'b0, take};

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
      beat_read <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      beat_count <= beat_count_next;
      if (take) begin
        beat_read <= ~beat_read;
      end
      ready_q <= ~port_close & (beat_count_next != 2'd2);
    end
  end

  // While cand_ready is high the write slot is free, so it takes cand_data
  // whether or not a beat is offered. This keeps cand_valid off the 256 data
  // flops and their clock gates.
  for (genvar k = 0; k < 2; k++) begin : g_beat
    logic         gclk;
    logic [127:0] beat_q;

    msd_cgate u_gate (
      .clk     (clk),
      .en      (cand_ready & ((beat_read ^ beat_count[0]) == 1'(k))),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      beat_q <= cand_data;
    end

    assign beat[k] = beat_q;
  end

  // Parser
  parse_state_t state;
  logic         draining;
  logic [3:0]   cands_left;
  logic [3:0]   cand_number;
  logic [6:0]   vectors_left;
  // The header's size goes to several units, so the parser keeps its own
  // copy and stays clear of those wires.
  logic [2:0]   size_code;
  logic         held;
  logic         held_complete;
  logic         held_taken;
  logic         vector_full;
  logic         cand_done;
  logic         vector_write;
  logic [2:0]   beat_type;

  assign beat_type = head[127:125];
  assign held_taken = next_valid & next_ready;

  always_comb begin
    take = 1'b0;
    cand_done = 1'b0;
    case (state)
      PARSE_HEADER: take = head_valid & ~cu_end;
      PARSE_CAND: begin
        take = head_valid & (draining | ~held | held_taken);
        cand_done = take & (beat_type != 3'd3) & (head[110:109] != 2'b11);
      end
      PARSE_SECOND: begin
        take = head_valid;
        cand_done = take;
      end
      PARSE_VECTORS: begin
        take = head_valid & (draining | ~vector_full);
        cand_done = take & (vectors_left == 7'd0);
      end
      default: take = 1'b0;
    endcase
  end

  assign vector_write = (state == PARSE_VECTORS) & take & ~draining & ~cu_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= PARSE_HEADER;
      draining <= 1'b0;
      cu_valid <= 1'b0;
      cu_running <= 1'b0;
    end else begin
      if (cu_start) begin
        cu_running <= 1'b1;
      end
      if (cu_end) begin
        cu_running <= 1'b0;
        cu_valid <= 1'b0;
      end

      case (state)
        PARSE_HEADER: begin
          if (take) begin
            cu_valid <= 1'b1;
            state <= PARSE_CAND;
          end
        end
        PARSE_CAND: begin
          if (take & (beat_type == 3'd3)) begin
            state <= PARSE_VECTORS;
          end else if (take & (head[110:109] == 2'b11)) begin
            state <= PARSE_SECOND;
          end
        end
        default: ;
      endcase

      if (cand_done) begin
        state <= (cands_left == 4'd0) ? PARSE_DONE : PARSE_CAND;
        if ((cands_left == 4'd0) & (draining | cu_end)) begin
          state <= PARSE_HEADER;
          draining <= 1'b0;
        end
      end

      // Drain what is left of a CU once it has been decided
      if (cu_end & ~(cand_done & (cands_left == 4'd0))) begin
        if ((state == PARSE_DONE) | (state == PARSE_HEADER)) begin
          state <= PARSE_HEADER;
        end else begin
          draining <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((state == PARSE_HEADER) & take) begin
      cu_width_code <= head[1:0];
      cu_height_code <= head[3:2];
      size_code <= {1'b0, head[1:0]} + {1'b0, head[3:2]};
      cu_qp <= head[9:4];
      cu_count <= head[13:10];
      cu_left <= head[21:14];
      cu_top <= head[28:22];
      cu_id <= head[39:32];
      cands_left <= head[13:10];
      cand_number <= 4'd0;
    end else if (cand_done) begin
      cands_left <= cands_left - 4'd1;
      cand_number <= cand_number + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == PARSE_CAND) & take) begin
      vectors_left <= (7'd1 << size_code) - 7'd1;
    end else if (vector_write | ((state == PARSE_VECTORS) & take)) begin
      vectors_left <= vectors_left - 7'd1;
    end
  end

  // Candidate register
  always_ff @(posedge clk) begin
    if (rst | cu_end) begin
      held <= 1'b0;
      held_complete <= 1'b0;
    end else if ((state == PARSE_CAND) & take & ~draining) begin
      held <= 1'b1;
      held_complete <= (beat_type == 3'd3) | (head[110:109] != 2'b11);
    end else if ((state == PARSE_SECOND) & take & ~draining) begin
      held_complete <= 1'b1;
    end else if (held_taken) begin
      held <= 1'b0;
      held_complete <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == PARSE_CAND) & take) begin
      next_index <= cand_number;
      next_temporal <= beat_type == 3'd3;
      if (beat_type == 3'd3) begin
        next_pred <= head[1:0];
        next_six <= 1'b0;
      end else begin
        next_pred <= head[110:109];
        next_six <= head[108];
      end
    end
  end

  // control point registers
  logic affine_first;
  logic cpmv_gclk [1:0];

  assign affine_first = (state == PARSE_CAND) & take & (beat_type != 3'd3);

  msd_cgate u_cpmv_l0_gate (
    .clk     (clk),
    .en      (affine_first & (head[110:109] != 2'b10)),
    .test_en (scan_en),
    .gclk    (cpmv_gclk[0])
  );

  msd_cgate u_cpmv_l1_gate (
    .clk     (clk),
    .en      ((affine_first & (head[110:109] == 2'b10)) | ((state == PARSE_SECOND) & take)),
    .test_en (scan_en),
    .gclk    (cpmv_gclk[1])
  );

  always_ff @(posedge cpmv_gclk[0]) begin
    next_cpmv_l0 <= head[107:0];
  end

  always_ff @(posedge cpmv_gclk[1]) begin
    next_cpmv_l1 <= head[107:0];
  end

  assign next_valid = held & held_complete & cu_running;

  // Subblock-temporal vector queue
  function automatic logic [12:0] compress(input logic signed [17:0] vector);
    logic signed [13:0] whole;
    whole = vector[17:4];
    if (whole > 14'sd255) begin
      return {9'd255, vector[3:0]};
    end
    if (whole < -14'sd256) begin
      return {-9'sd256, vector[3:0]};
    end
    return {whole[8:0], vector[3:0]};
  endfunction

  logic [51:0] vector_entry [VECTOR_DEPTH];
  logic [3:0]  vector_write_pointer;
  logic [3:0]  vector_read_pointer;
  logic [4:0]  vector_read_sum;
  logic [3:0]  vector_read_index;

  assign vector_full = tv_count == 5'(VECTOR_DEPTH);
  assign vector_read_sum = {1'b0, vector_read_pointer} + {2'b00, tv_offset};
  assign vector_read_index = (vector_read_sum >= 5'(VECTOR_DEPTH)) ? 4'(vector_read_sum - 5'(VECTOR_DEPTH)) : vector_read_sum[3:0];
  assign tv_vector = vector_entry[vector_read_index];

  always_ff @(posedge clk) begin
    if (rst | cu_end) begin
      tv_count <= '0;
      vector_write_pointer <= '0;
      vector_read_pointer <= '0;
    end else begin
      tv_count <= tv_count + {4'd0, vector_write} - {4'd0, tv_pop};
      if (vector_write) begin
        vector_write_pointer <= (vector_write_pointer == 4'(VECTOR_DEPTH - 1)) ? 4'd0 : vector_write_pointer + 4'd1;
      end
      if (tv_pop) begin
        vector_read_pointer <= (vector_read_pointer == 4'(VECTOR_DEPTH - 1)) ? 4'd0 : vector_read_pointer + 4'd1;
      end
    end
  end

  for (genvar k = 0; k < VECTOR_DEPTH; k++) begin : g_vector
    logic        gclk;
    logic [51:0] entry_q;

    msd_cgate u_gate (
      .clk     (clk),
      .en      (vector_write & (vector_write_pointer == 4'(k))),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      entry_q <= {compress(head[71:54]), compress(head[53:36]), compress(head[35:18]), compress(head[17:0])};
    end

    assign vector_entry[k] = entry_q;
  end

endmodule
