// Top whose cand_ready comes from a flop that no reset reaches
module msd_top (clk, rst_n, reg_clk, reg_rst_n, ref_valid, ref_ready, ref_data, src_valid, src_ready, src_data,
  cand_valid, cand_ready, cand_data, dec_valid, dec_ready, dec_data, reg_req, reg_we, reg_addr, reg_wdata,
  reg_ack, reg_rdata, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input reg_clk;
  input reg_rst_n;
  input ref_valid;
  output ref_ready;
  input [127:0] ref_data;
  input src_valid;
  output src_ready;
  input [127:0] src_data;
  input cand_valid;
  output cand_ready;
  input [127:0] cand_data;
  output dec_valid;
  input dec_ready;
  output [63:0] dec_data;
  input reg_req;
  input reg_we;
  input [15:0] reg_addr;
  input [31:0] reg_wdata;
  output reg_ack;
  output [31:0] reg_rdata;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire toggle;
  TIEHIx1_ASAP7_75t_L u_ref_ready (.H(ref_ready));
  TIEHIx1_ASAP7_75t_L u_src_ready (.H(src_ready));
  TIELOx1_ASAP7_75t_L u_dec_valid (.L(dec_valid));
  TIELOx1_ASAP7_75t_L u_reg_ack (.L(reg_ack));
  DFFHQNx1_ASAP7_75t_L u_cand_ready (.CLK(clk), .D(toggle), .QN(cand_ready));
  INVx1_ASAP7_75t_L u_toggle (.A(cand_ready), .Y(toggle));
endmodule
