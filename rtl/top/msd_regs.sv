// Register file in the clk domain and the core side of the register crossing.
//
// A request from the reg_clk side is seen through a synchroniser. Its
// address, write data and direction were set up before the request rose and
// stay still until the acknowledge returns, so they are sampled here without
// synchronisers. The read value is placed in a holding register before the
// acknowledge rises and held until the request falls. A statistics counter
// is two 16-bit halves, and its high half takes the carry of the low half one
// cycle later, so a read takes the low half in the access cycle and the high
// half in the next.
module msd_regs (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // crossing from the register port
  input  logic               cross_req,
  input  logic               cross_we,
  input  logic [15:0]        cross_addr,
  input  logic [31:0]        cross_wdata,
  output logic               cross_ack,
  output logic [31:0]        cross_rdata,

  // control and status
  output logic               skip_enable,
  output logic               abort_enable,
  output logic               gate_override,
  input  logic               status_cu_busy,
  input  logic               status_load_open,
  input  logic               status_queue_not_empty,

  // threshold table read
  input  logic [5:0]         threshold_qp,
  output logic [11:0]        threshold_entry,

  // counter events
  input  logic               decision_written,
  input  logic               written_skip,
  input  logic               count_retire,
  input  logic [2:0]         count_abort,
  input  logic               count_range,
  input  logic [3:0]         count_sad
);

  localparam logic [31:0] ID_VALUE = 32'h4D53_4401;

  logic               request;
  logic               access_q;
  logic               access_late_q;
  logic               ack_q;
  logic               we_q;
  // Byte offsets are ignored and no register is wider than 12 bits.
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0]        addr_q;
  logic [31:0]        wdata_q;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0]        rdata_q;
  logic [31:0]        read_value;
  logic [2:0]         ctrl_q;
  logic [63:0][11:0]  threshold_q;
  logic [11:0]        threshold_entry_q;
  logic [5:0][15:0]   counter_low_q;
  logic [5:0][15:0]   counter_high_q;
  logic [5:0]         counter_carry_q;
  logic [5:0][3:0]    counter_step;
  logic               write;
  logic               threshold_select;
  logic               counter_area;

  msd_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (cross_req),
    .q   (request)
  );

  // handshake, one access per request
  logic start;

  assign start = request & ~ack_q & ~access_q & ~access_late_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_q <= 1'b0;
      access_late_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      access_q <= start;
      access_late_q <= access_q;
      if (access_late_q) begin
        ack_q <= 1'b1;
      end else if (~request) begin
        ack_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      we_q <= cross_we;
      addr_q <= cross_addr;
      wdata_q <= cross_wdata;
    end
  end

  assign write = access_q & we_q;
  assign threshold_select = (addr_q[15:8] == 8'h01);
  assign counter_area = (addr_q[15:8] == 8'h02) & (addr_q[7:5] == 3'd0);

  // Status, counter events and the CU's QP come from units near the middle
  // of the tile row, so each is registered here first. A counter therefore
  // counts an event one cycle after the unit reports it.
  logic               cu_busy_q;
  logic               load_open_q;
  logic               queue_not_empty_q;
  logic [5:0]         qp_q;
  logic [5:0][3:0]    step_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_q <= '0;
    end else begin
      step_q <= counter_step;
    end
  end

  always_ff @(posedge clk) begin
    cu_busy_q <= status_cu_busy;
    load_open_q <= status_load_open;
    queue_not_empty_q <= status_queue_not_empty;
    qp_q <= threshold_qp;
  end

  // The register port and the CU's QP each have a table read of their own,
  // because the QP can change in an access cycle and the CU then needs the
  // new QP's entry in the next one.
  logic [11:0] table_value;

  assign table_value = threshold_q[addr_q[7:2]];

  // read multiplexer
  always_comb begin
    read_value = 32'd0;
    if (addr_q[15:2] == 14'h0000) begin
      read_value = ID_VALUE;
    end
    if (addr_q[15:2] == 14'h0001) begin
      read_value = {23'd0, ctrl_q[2], 6'd0, ctrl_q[1:0]};
    end
    if (addr_q[15:2] == 14'h0002) begin
      read_value = {29'd0, queue_not_empty_q, load_open_q, cu_busy_q};
    end
    if (threshold_select) begin
      read_value = {20'd0, table_value};
    end
    for (int k = 0; k < 6; k++) begin
      if (counter_area & (addr_q[4:2] == 3'(k))) begin
        read_value = {16'd0, counter_low_q[k]};
      end
    end
  end

  // The high half read in the cycle after the access has taken the carry
  // that was still pending at the access, so both halves show the count of
  // that one edge.
  logic [15:0] read_high;

  always_comb begin
    read_high = 16'd0;
    for (int k = 0; k < 6; k++) begin
      if (addr_q[4:2] == 3'(k)) begin
        read_high = counter_high_q[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_q) begin
      rdata_q <= read_value;
    end
    if (access_late_q & counter_area) begin
      rdata_q[31:16] <= read_high;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_q <= 3'b011;
    end else if (write & (addr_q[15:2] == 14'h0001)) begin
      ctrl_q <= {wdata_q[8], wdata_q[1:0]};
    end
  end

  // threshold table, reset value 4 * (q + 4), a clock gate per entry
  for (genvar q = 0; q < 64; q++) begin : g_threshold
    logic        gclk;
    logic [11:0] entry_q;

    msd_cgate u_gate (
      .clk     (clk),
      .en      (rst | (write & threshold_select & (addr_q[7:2] == 6'(q)))),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (rst) begin
        entry_q <= 12'(4 * (q + 4));
      end else begin
        entry_q <= wdata_q[11:0];
      end
    end

    assign threshold_q[q] = entry_q;
  end

  always_ff @(posedge clk) begin
    threshold_entry_q <= threshold_q[qp_q];
  end

  assign threshold_entry = threshold_entry_q;

  // statistics counters, a write clears
  assign counter_step[0] = {3'd0, decision_written};
  assign counter_step[1] = {3'd0, written_skip};
  assign counter_step[2] = {3'd0, count_retire};
  assign counter_step[3] = {1'b0, count_abort};
  assign counter_step[4] = {3'd0, count_range};
  assign counter_step[5] = count_sad;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      if (rst) begin
        counter_low_q[k] <= 16'd0;
        counter_high_q[k] <= 16'd0;
        counter_carry_q[k] <= 1'b0;
      end else if (write & counter_area & (addr_q[4:2] == 3'(k))) begin
        counter_low_q[k] <= 16'd0;
        counter_high_q[k] <= 16'd0;
        counter_carry_q[k] <= 1'b0;
      end else begin
        {counter_carry_q[k], counter_low_q[k]} <= {1'b0, counter_low_q[k]} + {13'd0, step_q[k]};
        counter_high_q[k] <= counter_high_q[k] + {15'd0, counter_carry_q[k]};
      end
    end
  end

  assign cross_ack = ack_q;
  assign cross_rdata = rdata_q;
  assign skip_enable = ctrl_q[0];
  assign abort_enable = ctrl_q[1];
  assign gate_override = ctrl_q[2];

endmodule
