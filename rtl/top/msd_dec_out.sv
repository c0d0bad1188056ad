// Decision port with a four-entry queue.
//
// The entries form a ring, written at the tail and read at the head, so
// dec_ready moves only the head pointer and the count and never reaches the
// entries themselves. dec_valid has a flop of its own, a copy of the queue's
// not-empty state that the core reset's port stage closes at its input, and
// dec_data comes from a port register that holds a copy of the head entry.
module msd_dec_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         port_close,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [35:0]  in_word,
  output logic         decision_written,
  output logic         written_skip,
  output logic         queue_full,
  output logic         queue_not_empty,
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [63:0]  dec_data
);

  logic [3:0][35:0]  word_q;
  logic [2:0]        count_q;
  logic [1:0]        head_q;
  logic [1:0]        tail_q;
  logic              written_q;
  logic              written_skip_q;
  logic              dec_valid_q;
  logic              offered_q;
  logic              offered_next;
  logic [2:0]        count_pushed;
  logic              push;
  logic              pop;
  logic [35:0]       data_q;

  logic              offered;

  // The close flag masks the port flop from the second edge of a reset on
  assign offered = offered_q & ~port_close;
  assign pop = offered & dec_ready;
  assign in_ready = count_q != 3'd4;
  assign push = in_valid & in_ready;
  assign count_pushed = count_q + {2'd0, push};

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
      head_q <= '0;
      tail_q <= '0;
      written_q <= 1'b0;
      written_skip_q <= 1'b0;
    end else begin
      count_q <= pop ? count_pushed - 3'd1 : count_pushed;
      if (pop) begin
        head_q <= head_q + 2'd1;
      end
      if (push) begin
        tail_q <= tail_q + 2'd1;
      end
      written_q <= push;
      written_skip_q <= push & in_word[12];
    end
  end

  // The port flop drives only the pin, and a copy of it steers the queue
  assign offered_next = ~port_close & (push | count_q[2] | count_q[1] | (count_q[0] & ~pop));

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid_q <= 1'b0;
    end else begin
      dec_valid_q <= offered_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      offered_q <= 1'b0;
    end else begin
      offered_q <= offered_next;
    end
  end

  // entries
  for (genvar k = 0; k < 4; k++) begin : g_word
    logic        gclk;
    logic [35:0] entry_q;

    msd_cgate u_gate (
      .clk     (clk),
      .en      (push & (tail_q == 2'(k))),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      entry_q <= in_word;
    end

    assign word_q[k] = entry_q;
  end

  assign decision_written = written_q;
  assign written_skip = written_skip_q;
  assign queue_full = count_q == 3'd4;
  assign queue_not_empty = count_q != 3'd0;
  assign dec_valid = dec_valid_q & ~port_close;
  // Port register
  // While a decision is offered it holds until dec_ready, and then takes
  // the entry behind the head, or the word written in that cycle when the
  // queue held only one. While none is offered it follows the word that
  // would be offered next, so its input never waits for dec_ready.
  logic        data_gclk;
  logic [1:0]  head_next;
  logic [35:0] data_next;

  assign head_next = head_q + 2'd1;

  always_comb begin
    if (offered) begin
      data_next = (count_q == 3'd1) ? in_word : word_q[head_next];
    end else begin
      data_next = (count_q == 3'd0) ? in_word : word_q[head_q];
    end
  end

  msd_cgate u_data_gate (
    .clk     (clk),
    .en      (~offered | dec_ready),
    .test_en (scan_en),
    .gclk    (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    data_q <= data_next;
  end

  assign dec_data = {26'd0, data_q[35:14], 2'd0, data_q[13:0]};

endmodule
