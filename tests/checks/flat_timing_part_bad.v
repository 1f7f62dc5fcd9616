// Deliberate bad input for the flat timing script: a partition stand-in
// Its parasitics put 20 kohm and 1 pF on the net from u_add to u_sum, so every chain hop misses setup.

module bp_partition (clk, rst_n, idx_hold, ld_valid, tag_in_valid, tag_out_valid, psum_in_data, psum_out_data,
    scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input idx_hold;
  input ld_valid;
  input tag_in_valid;
  output tag_out_valid;
  input psum_in_data;
  output psum_out_data;
  input scan_en;
  input test_mode;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire sum_next;
  wire hold_q;
  wire load_q;

  sg13g2_xor2_1 u_add (.A(psum_in_data), .B(tag_in_valid), .X(sum_next));
  sg13g2_sdfrbpq_1 u_sum (.CLK(clk), .D(sum_next), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(psum_out_data));
  sg13g2_sdfrbpq_1 u_tag (.CLK(clk), .D(tag_in_valid), .RESET_B(rst_n), .SCD(psum_out_data), .SCE(scan_en),
      .Q(tag_out_valid));
  sg13g2_sdfrbpq_1 u_hold (.CLK(clk), .D(idx_hold), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(hold_q));
  sg13g2_sdfrbpq_1 u_load (.CLK(clk), .D(ld_valid), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(load_q));
  sg13g2_buf_1 u_out0 (.A(tag_out_valid), .X(scan_out[0]));
  sg13g2_buf_1 u_out1 (.A(hold_q), .X(scan_out[1]));
  sg13g2_buf_1 u_out2 (.A(load_q), .X(scan_out[2]));
  sg13g2_buf_1 u_out3 (.A(scan_in[3]), .X(scan_out[3]));
endmodule
