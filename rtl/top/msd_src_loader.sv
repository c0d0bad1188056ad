// Source load port into the two source banks, and the open state of both
// load ports.
//
// A header sets the CU size, and the beats that follow alternate between
// bank 0 and bank 1 at the block index. The last beat closes both load ports
// until the decision of the CU is written. The next-state values of the open
// and busy flags leave the module so that the reference port can close in
// the same cycle as this one.
module msd_src_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         port_close,
  input  logic         decision_written,
  input  logic         src_valid,
  output logic         src_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] src_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         load_open,
  output logic         load_open_next,
  output logic         source_busy_next,
  output logic [1:0]   size_w_code,
  output logic [1:0]   size_h_code,
  output logic         src_done,
  output logic         write_valid,
  output logic         write_bank,
  output logic [7:0]   write_addr,
  output logic [79:0]  write_data
);

  logic        accept;
  logic        header_accept;
  logic        row_accept;
  logic        last_accept;
  logic        gate_enable;
  logic        gclk;
  logic        ready_q;
  logic        load_open_q;
  logic        source_busy_q;
  logic        open_next;
  logic        busy_next;
  logic        expect_header_q;
  logic        last_position_q;
  logic [8:0]  beat_q;
  logic [8:0]  beats_left_q;
  logic [2:0]  size_shift;
  logic [8:0]  beats_last;
  logic [1:0]  width_code_q;
  logic [1:0]  height_code_q;
  logic        write_valid_q;
  logic        src_done_q;
  logic        write_bank_q;
  logic [7:0]  write_addr_q;
  logic [79:0] write_data_q;

  // The close flag masks the port flop from the second edge of a reset on
  assign src_ready = ready_q & ~port_close;
  assign accept = src_valid & src_ready;
  assign header_accept = accept & expect_header_q;
  assign row_accept = accept & ~expect_header_q;
  assign last_accept = row_accept & last_position_q;

  // port state one cycle ahead
  always_comb begin
    open_next = load_open_q;
    if (decision_written) begin
      open_next = 1'b1;
    end
    if (last_accept) begin
      open_next = 1'b0;
    end
  end

  always_comb begin
    busy_next = source_busy_q;
    if (header_accept) begin
      busy_next = 1'b1;
    end
    if (last_accept) begin
      busy_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      load_open_q <= 1'b1;
      source_busy_q <= 1'b0;
      write_valid_q <= 1'b0;
      src_done_q <= 1'b0;
    end else begin
      ready_q <= ~port_close & open_next;
      load_open_q <= open_next;
      source_busy_q <= busy_next;
      write_valid_q <= row_accept;
      src_done_q <= last_accept;
    end
  end

  // 2 * (w/4) * (h/4) beats after the header
  assign size_shift = {1'b0, src_data[1:0]} + {1'b0, src_data[3:2]};
  assign beats_last = 9'((10'd8 << size_shift) - 10'd1);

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
      last_position_q <= 1'b0;
      beat_q <= 9'd0;
      beats_left_q <= 9'd0;
      width_code_q <= 2'd0;
      height_code_q <= 2'd0;
    end else if (header_accept) begin
      expect_header_q <= 1'b0;
      last_position_q <= 1'b0;
      beat_q <= 9'd0;
      beats_left_q <= beats_last;
      width_code_q <= src_data[1:0];
      height_code_q <= src_data[3:2];
    end else if (row_accept) begin
      expect_header_q <= last_position_q;
      last_position_q <= (beats_left_q == 9'd1);
      beat_q <= beat_q + 9'd1;
      beats_left_q <= beats_left_q - 9'd1;
    end
  end

  always_ff @(posedge gclk) begin
    write_bank_q <= beat_q[0];
    write_addr_q <= beat_q[8:1];
    write_data_q <= src_data[79:0];
  end

  assign load_open = load_open_q;
  assign load_open_next = open_next;
  assign source_busy_next = busy_next;
  assign size_w_code = width_code_q;
  assign size_h_code = height_code_q;
  assign src_done = src_done_q;
  assign write_valid = write_valid_q;
  assign write_bank = write_bank_q;
  assign write_addr = write_addr_q;
  assign write_data = write_data_q;

endmodule
