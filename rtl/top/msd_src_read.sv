// Source bank access for the loader's writes and dispatch's block reads.
module msd_src_read (
  input  logic                clk,
  input  logic                rst,
  input  logic                read_valid,
  input  logic [7:0]          read_block,
  output logic                block_valid,
  output logic [159:0]        block_data,
  input  logic                write_valid,
  input  logic                write_bank,
  input  logic [7:0]          write_addr,
  input  logic [79:0]         write_data,
  output logic [1:0]          bank_ce,
  output logic [1:0]          bank_we,
  output logic [1:0][7:0]     bank_addr,
  output logic [127:0]        bank_wdata,
  input  logic [1:0][127:0]   bank_rdata
);

  logic [1:0] write_select;
  logic       read_granted;
  logic       block_valid_q;

  // A write takes its bank, and a read needs both, so a write holds off the
  // read in that cycle and block_valid stays low.
  assign write_select[0] = write_valid & ~write_bank;
  assign write_select[1] = write_valid & write_bank;
  assign read_granted = read_valid & ~write_valid;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_ce[b] = write_select[b] | read_granted;
    assign bank_we[b] = write_select[b];
    assign bank_addr[b] = write_select[b] ? write_addr : read_block;
  end

  assign bank_wdata = {48'd0, write_data};

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid_q <= 1'b0;
    end else begin
      block_valid_q <= read_granted;
    end
  end

  assign block_valid = block_valid_q;
  assign block_data = {bank_rdata[1][79:0], bank_rdata[0][79:0]};

endmodule
