// Reference load port into the twelve reference banks.
//
// Column group g of window row r goes to bank (g + r) mod 12, so the rows of
// one patch spread over every bank instead of two.
//
// Each accepted beat is registered with its bank and {list, row} address and
// leaves as a write request in the next cycle. Beats are never held inside,
// so ref_ready alone decides what is accepted: it is computed a cycle ahead
// from the next state of the beat counter and of the source loader, which
// closes the port after the source load's last beat and holds a header back
// while a source load is in progress.
module msd_ref_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         port_close,
  input  logic         load_open_next,
  input  logic         source_busy_next,
  input  logic         ref_valid,
  output logic         ref_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] ref_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         window_load_start,
  output logic         write_valid,
  output logic [3:0]   write_bank,
  output logic [7:0]   write_addr,
  output logic [119:0] write_data
);

  logic         accept;
  logic         header_accept;
  logic         row_accept;
  logic         gate_enable;
  logic         gclk;
  logic         expect_header_q;
  logic         expect_header_next;
  logic         list_q;
  logic [6:0]   row_q;
  logic [6:0]   rows_left_q;
  logic [3:0]   bank_q;
  logic [3:0]   skew_q;
  logic [3:0]   skew_step;
  logic         last_beat;
  logic         ready_next;
  logic         ready_q;
  logic         write_valid_q;
  logic         window_load_start_q;
  logic [3:0]   write_bank_q;
  logic [7:0]   write_addr_q;
  logic [119:0] write_data_q;

  // The close flag masks the port flop from the second edge of a reset on
  assign ref_ready = ready_q & ~port_close;
  assign accept = ref_valid & ref_ready;
  assign header_accept = accept & expect_header_q;
  assign row_accept = accept & ~expect_header_q;
  assign last_beat = (rows_left_q == 7'd0) & (bank_q == 4'd11);

  // the next group of a row is one bank on, the first group of the next row two
  assign skew_step = (bank_q == 4'd11) ? 4'd2 : 4'd1;

  function automatic logic [3:0] modulo12(input logic [6:0] value);
    return 4'(value % 7'd12);
  endfunction

  // ready one cycle ahead
  always_comb begin
    expect_header_next = expect_header_q;
    if (header_accept) begin
      expect_header_next = 1'b0;
    end
    if (row_accept & last_beat) begin
      expect_header_next = 1'b1;
    end
  end

  assign ready_next = ~rst & ~port_close & load_open_next & ~(expect_header_next & source_busy_next);

  always_ff @(posedge clk) begin
    ready_q <= ready_next;
    write_valid_q <= ~rst & row_accept;
    window_load_start_q <= ~rst & header_accept;
  end

  // beat position and beat capture
  assign gate_enable = ready_q | rst;

  msd_cgate u_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      expect_header_q <= 1'b1;
      list_q <= 1'b0;
      row_q <= 7'd0;
      rows_left_q <= 7'd0;
      bank_q <= 4'd0;
      skew_q <= 4'd0;
    end else if (header_accept) begin
      expect_header_q <= 1'b0;
      list_q <= ref_data[0];
      row_q <= ref_data[14:8];
      rows_left_q <= ref_data[22:16];
      bank_q <= 4'd0;
      skew_q <= modulo12(ref_data[14:8]);
    end else if (row_accept) begin
      expect_header_q <= last_beat;
      skew_q <= (skew_q + skew_step >= 4'd12) ? skew_q + skew_step - 4'd12 : skew_q + skew_step;
      if (bank_q == 4'd11) begin
        bank_q <= 4'd0;
        row_q <= row_q + 7'd1;
        rows_left_q <= rows_left_q - 7'd1;
      end else begin
        bank_q <= bank_q + 4'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    write_bank_q <= skew_q;
    write_addr_q <= {list_q, row_q};
    write_data_q <= ref_data[119:0];
  end

  assign window_load_start = window_load_start_q;
  assign write_valid = write_valid_q;
  assign write_bank = write_bank_q;
  assign write_addr = write_addr_q;
  assign write_data = write_data_q;

endmodule
