// Decision port with a four-entry queue.
//
// The queue shifts towards entry 0, which holds the port word, so dec_data
// comes straight from flip-flops. dec_valid has a flop of its own, a copy of
// entry 0's valid that the core reset's port stage closes at its input.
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

  logic [3:0]        valid_q;
  logic [3:0][35:0]  word_q;
  logic              written_q;
  logic              written_skip_q;
  logic              dec_valid_q;
  logic [3:0]        valid_next;
  logic              push;
  logic              pop;
  logic [3:0]        shifted_valid;
  logic [3:0]        write_slot;

  assign pop = dec_valid_q & dec_ready;
  assign in_ready = ~valid_q[3];
  assign push = in_valid & ~valid_q[3];

  // after a pop the entries move down one place
  assign shifted_valid = pop ? {1'b0, valid_q[3:1]} : valid_q;

  // first empty entry after the shift
  for (genvar k = 0; k < 4; k++) begin : g_slot
    if (k == 0) begin : g_first
      assign write_slot[k] = push & ~shifted_valid[0];
    end else begin : g_next
      assign write_slot[k] = push & shifted_valid[k-1] & ~shifted_valid[k];
    end
  end

  assign valid_next = shifted_valid | write_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 4'd0;
      dec_valid_q <= 1'b0;
      written_q <= 1'b0;
      written_skip_q <= 1'b0;
    end else begin
      valid_q <= valid_next;
      dec_valid_q <= valid_next[0] & ~port_close;
      written_q <= push;
      written_skip_q <= push & in_word[12];
    end
  end

  // An entry is clocked only when it takes a decision or moves down
  for (genvar k = 0; k < 4; k++) begin : g_word
    logic        gclk;
    logic [35:0] shift_in;
    logic [35:0] entry_q;

    if (k < 3) begin : g_shift
      assign shift_in = word_q[k+1];
    end else begin : g_last
      assign shift_in = word_q[k];
    end

    msd_cgate u_gate (
      .clk     (clk),
      .en      (write_slot[k] | pop),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      entry_q <= write_slot[k] ? in_word : shift_in;
    end

    assign word_q[k] = entry_q;
  end

  assign decision_written = written_q;
  assign written_skip = written_skip_q;
  assign queue_full = valid_q[3];
  assign queue_not_empty = valid_q[0];
  assign dec_valid = dec_valid_q;
  assign dec_data = {26'd0, word_q[0][35:14], 2'd0, word_q[0][13:0]};

endmodule
