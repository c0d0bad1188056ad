// Row scheduler and access control of the twelve reference banks.
//
// Every tile has two slots, one for each bank that its capture patch spans,
// and each slot walks the patch rows in order. In every cycle each bank reads
// the lowest {row, list} among the slots waiting on it, and every slot that
// waits on exactly that row moves on, so tiles whose patches overlap share
// the read. A loader write takes its bank for the cycle and holds the reads
// of that bank back. Bank pins come straight from registers, and read_* marks
// the cycle in which a read's data is on bank_rdata.
//
// Column group g of window row r lies in bank (g + r) mod 12, so a slot
// moves on to the next bank with every row, and a patch's reads spread over
// all twelve banks. Each read also gives the column group it holds.
//
// A tile may state its next patch while the slots still walk the current
// one. The new request then waits and is loaded once both slots are done,
// so reads run back to back. select_* tell each tile's lane tap which banks
// the tile's two slots read from two cycles earlier, and which column group
// lane a wants; after the tap's own register this lines up with the rows on
// the trunk.
//
// The slots and the arbitration form a loop of one cycle over all 24 slots,
// so nothing from a tile enters it directly. The request fields and the
// valid bit come in through registers of their own, and the loop is fed only
// by registers that the slots themselves load.
module msd_ref_fetch (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [11:0]        fetch_valid,
  input  logic [11:0]        fetch_list,
  input  logic [11:0][3:0]   fetch_bank,
  input  logic [11:0]        fetch_two,
  input  logic [11:0][6:0]   fetch_row,
  input  logic [11:0][3:0]   fetch_rows,
  input  logic [11:0]        fetch_seq,
  input  logic               window_load_start,
  input  logic               write_valid,
  input  logic [3:0]         write_bank,
  input  logic [7:0]         write_addr,
  input  logic [119:0]       write_data,
  output logic [11:0]        bank_ce,
  output logic [11:0]        bank_we,
  output logic [11:0][7:0]   bank_addr,
  output logic [127:0]       bank_wdata,
  output logic [11:0]        read_valid,
  output logic [11:0]        read_list,
  output logic [11:0][6:0]   read_row,
  output logic [11:0][3:0]   read_group,
  output logic [11:0]        select_valid,
  output logic [11:0][3:0]   select_bank_a,
  output logic [11:0][3:0]   select_bank_b,
  output logic [11:0][3:0]   select_group,
  output logic [11:0]        select_seq
);

  localparam int TILES = 12;
  localparam int BANKS = 12;
  localparam int SLOTS = 2 * TILES;

  function automatic logic [3:0] modulo12(input logic [4:0] value);
    return 4'(value % 5'd12);
  endfunction

  logic [TILES-1:0]             valid_in_q;
  logic [TILES-1:0]             seq_in_q;
  logic [TILES-1:0]             valid_seen_q;
  logic [TILES-1:0]             seq_seen_q;
  logic [TILES-1:0]             start;
  logic [TILES-1:0]             load;
  logic [SLOTS-1:0]             slot_list;
  logic [SLOTS-1:0][3:0]        slot_bank;
  logic [SLOTS-1:0][6:0]        slot_row;
  logic [SLOTS-1:0]             slot_request;
  logic [SLOTS-1:0][SLOTS-1:0]  slot_beaten;
  logic [SLOTS-1:0]             slot_lowest;
  logic [SLOTS-1:0]             slot_write_hit;
  logic [SLOTS-1:0]             slot_advance;
  logic [BANKS-1:0]             bank_write;
  logic [BANKS-1:0]             bank_wanted;
  logic [BANKS-1:0]             bank_read;
  logic [BANKS-1:0][7:0]        bank_read_addr;
  logic [BANKS-1:0]             read_q;
  logic [BANKS-1:0]             write_q;
  logic [BANKS-1:0][7:0]        addr_q;
  logic [119:0]                 wdata_q;
  logic [BANKS-1:0]             read_valid_q;
  logic [BANKS-1:0]             read_list_q;
  logic [BANKS-1:0][6:0]        read_row_q;
  logic [BANKS-1:0][3:0]        read_group_q;
  logic                         address_enable;
  logic                         address_gclk;
  logic                         data_enable;
  logic                         data_gclk;

  // tile requests
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_in_q <= '0;
      seq_in_q <= '0;
      valid_seen_q <= '0;
      seq_seen_q <= '0;
    end else begin
      valid_in_q <= fetch_valid;
      seq_in_q <= fetch_seq;
      valid_seen_q <= valid_in_q;
      seq_seen_q <= seq_in_q;
    end
  end

  // A new request is seen on the registered valid and sequence bits, and its
  // fields are registered in the same edge. A request that changes again is
  // simply started once more.
  assign start = valid_in_q & (~valid_seen_q | (seq_in_q ^ seq_seen_q));

  // slots, two per tile
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic            gate_enable;
    logic            gclk;
    logic            list_in_q;
    logic [3:0]      bank_in_q;
    logic            two_in_q;
    logic [6:0]      row_in_q;
    logic [3:0]      rows_in_q;
    logic            list_q;
    logic            seq_q;
    logic            pending_q;
    logic            loaded_q;
    logic [1:0]      active_q;
    logic [1:0][3:0] bank_q;
    logic [3:0]      group_q;
    logic [1:0][6:0] row_q;
    logic [1:0][3:0] left_q;
    logic [3:0]      first_bank;
    logic [1:0]      select_valid_q;
    logic [1:0][3:0] select_bank_a_q;
    logic [1:0][3:0] select_bank_b_q;
    logic [1:0][3:0] select_group_q;
    logic [1:0]      select_seq_q;

    assign gate_enable = valid_in_q[t] | valid_seen_q[t] | pending_q | rst;
    assign load[t] = (start[t] | pending_q) & ~|active_q;

    msd_cgate u_gate (
      .clk     (clk),
      .en      (gate_enable),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    // Request fields stay on the ungated clock, because a tile may raise
    // fetch_valid and state its fields in the same edge.
    always_ff @(posedge clk) begin
      list_in_q <= fetch_list[t];
      bank_in_q <= fetch_bank[t];
      two_in_q <= fetch_two[t];
      row_in_q <= fetch_row[t];
      rows_in_q <= fetch_rows[t];
    end

    assign first_bank = modulo12(5'(bank_in_q) + 5'(row_in_q % 7'd12));

    always_ff @(posedge gclk) begin
      if (rst) begin
        list_q <= 1'b0;
        seq_q <= 1'b0;
        pending_q <= 1'b0;
        loaded_q <= 1'b0;
        active_q <= '0;
        bank_q <= '0;
        group_q <= '0;
        row_q <= '0;
        left_q <= '0;
      end else if (load[t]) begin
        list_q <= list_in_q;
        seq_q <= seq_in_q[t];
        pending_q <= 1'b0;
        loaded_q <= 1'b1;
        active_q[0] <= (rows_in_q != 4'd0);
        active_q[1] <= two_in_q & (bank_in_q != 4'd11) & (rows_in_q != 4'd0);
        group_q <= bank_in_q;
        bank_q[0] <= first_bank;
        bank_q[1] <= (first_bank == 4'd11) ? 4'd0 : first_bank + 4'd1;
        row_q[0] <= row_in_q;
        row_q[1] <= row_in_q;
        left_q[0] <= rows_in_q;
        left_q[1] <= rows_in_q;
      end else begin
        if (start[t]) begin
          pending_q <= 1'b1;
        end
        for (int lane = 0; lane < 2; lane++) begin
          if (slot_advance[2 * t + lane]) begin
            active_q[lane] <= (left_q[lane] != 4'd1);
            bank_q[lane] <= (bank_q[lane] == 4'd11) ? 4'd0 : bank_q[lane] + 4'd1;
            row_q[lane] <= row_q[lane] + 7'd1;
            left_q[lane] <= left_q[lane] - 4'd1;
          end
        end
      end
    end

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      assign slot_list[2 * t + lane] = list_q;
      assign slot_bank[2 * t + lane] = bank_q[lane];
      assign slot_row[2 * t + lane] = row_q[lane];
      assign slot_request[2 * t + lane] = active_q[lane] & valid_seen_q[t];
    end

    // Tap select, two stages here and one in the tap, matching the read,
    // bank and launch registers between a slot's read and the trunk.
    always_ff @(posedge clk) begin
      if (rst) begin
        select_valid_q <= '0;
      end else begin
        select_valid_q <= {select_valid_q[0], valid_seen_q[t] & loaded_q};
      end
    end

    always_ff @(posedge clk) begin
      select_bank_a_q <= {select_bank_a_q[0], bank_q[0]};
      select_bank_b_q <= {select_bank_b_q[0], bank_q[1]};
      select_group_q <= {select_group_q[0], group_q};
      select_seq_q <= {select_seq_q[0], seq_q};
    end

    assign select_valid[t] = select_valid_q[1];
    assign select_bank_a[t] = select_bank_a_q[1];
    assign select_bank_b[t] = select_bank_b_q[1];
    assign select_group[t] = select_group_q[1];
    assign select_seq[t] = select_seq_q[1];
  end

  // Lowest waiting row per bank, compared once per pair of slots. The two
  // slots of one tile can meet on a bank too, when lane b runs a row behind
  // lane a.
  for (genvar s = 0; s < SLOTS; s++) begin : g_row
    assign slot_beaten[s][s] = 1'b0;
    for (genvar other = s + 1; other < SLOTS; other++) begin : g_pair
      logic same_bank;
      logic first_lower;
      logic keys_equal;

      assign same_bank = (slot_bank[s] == slot_bank[other]);
      assign first_lower = {slot_row[s], slot_list[s]} < {slot_row[other], slot_list[other]};
      assign keys_equal = {slot_row[s], slot_list[s]} == {slot_row[other], slot_list[other]};
      assign slot_beaten[s][other] = slot_request[other] & same_bank & ~first_lower & ~keys_equal;
      assign slot_beaten[other][s] = slot_request[s] & same_bank & first_lower;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign slot_lowest[s] = slot_request[s] & ~(|slot_beaten[s]);
    assign slot_write_hit[s] = write_valid & (write_bank == slot_bank[s]);
    assign slot_advance[s] = slot_lowest[s] & ~slot_write_hit[s];
  end

  // Every lowest slot of a bank holds the same address, so an OR of them
  // gives the read address.
  always_comb begin
    bank_wanted = '0;
    bank_read_addr = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_lowest[s] & (slot_bank[s] == 4'(b))) begin
          bank_wanted[b] = 1'b1;
          bank_read_addr[b] = bank_read_addr[b] | {slot_list[s], slot_row[s]};
        end
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_write[b] = write_valid & (write_bank == 4'(b));
    assign bank_read[b] = bank_wanted[b] & ~bank_write[b];
  end

  // bank pins
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= '0;
      write_q <= '0;
    end else begin
      read_q <= bank_read;
      write_q <= bank_write;
    end
  end

  assign address_enable = (|valid_seen_q) | write_valid | rst;

  msd_cgate u_address_gate (
    .clk     (clk),
    .en      (address_enable),
    .test_en (scan_en),
    .gclk    (address_gclk)
  );

  always_ff @(posedge address_gclk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (bank_write[b]) begin
        addr_q[b] <= write_addr;
      end else if (bank_read[b]) begin
        addr_q[b] <= bank_read_addr[b];
      end
    end
  end

  assign data_enable = write_valid | rst;

  msd_cgate u_data_gate (
    .clk     (clk),
    .en      (data_enable),
    .test_en (scan_en),
    .gclk    (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    wdata_q <= write_data;
  end

  assign bank_ce = read_q | write_q;
  assign bank_we = write_q;
  assign bank_addr = addr_q;
  assign bank_wdata = {8'd0, wdata_q};

  // read data cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= '0;
    end else begin
      read_valid_q <= read_q & ~{BANKS{window_load_start}};
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_read
    logic       gate_enable;
    logic       gclk;
    logic       list_q;
    logic [6:0] row_q;

    assign gate_enable = read_q[b] | rst;

    msd_cgate u_gate (
      .clk     (clk),
      .en      (gate_enable),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    logic [3:0] group_q;

    always_ff @(posedge gclk) begin
      list_q <= addr_q[b][7];
      row_q <= addr_q[b][6:0];
      group_q <= modulo12(5'd12 + 5'(b) - 5'(addr_q[b][6:0] % 7'd12));
    end

    assign read_list_q[b] = list_q;
    assign read_row_q[b] = row_q;
    assign read_group_q[b] = group_q;

    always_ff @(posedge clk) begin
      if (~rst) begin
        bank_read_or_write : assert (~(read_q[b] & write_q[b]));
      end
    end
  end

  assign read_valid = read_valid_q;
  assign read_list = read_list_q;
  assign read_row = read_row_q;
  assign read_group = read_group_q;

endmodule
