// Deliberate bad input for the flat timing script: a top stand-in with four partitions in a chain

module rata_bp (clk, rst_n, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire start_q;
  wire [4:0] sum;
  wire [4:0] tag;
  wire sum_q;
  wire [3:0] scan_p0;
  wire [3:0] scan_p1;
  wire [3:0] scan_p2;

  sg13g2_sdfrbpq_1 u_start (.CLK(clk), .D(sum_q), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(start_q));
  sg13g2_buf_1 u_sum_in (.A(start_q), .X(sum[0]));
  sg13g2_buf_1 u_tag_in (.A(start_q), .X(tag[0]));
  bp_partition u_part0 (.clk(clk), .rst_n(rst_n), .idx_hold(start_q), .ld_valid(start_q), .tag_in_valid(tag[0]),
      .tag_out_valid(tag[1]), .psum_in_data(sum[0]), .psum_out_data(sum[1]), .scan_en(scan_en), .test_mode(test_mode),
      .scan_in(scan_in), .scan_out(scan_p0));
  bp_partition u_part1 (.clk(clk), .rst_n(rst_n), .idx_hold(start_q), .ld_valid(start_q), .tag_in_valid(tag[1]),
      .tag_out_valid(tag[2]), .psum_in_data(sum[1]), .psum_out_data(sum[2]), .scan_en(scan_en), .test_mode(test_mode),
      .scan_in(scan_p0), .scan_out(scan_p1));
  bp_partition u_part2 (.clk(clk), .rst_n(rst_n), .idx_hold(start_q), .ld_valid(start_q), .tag_in_valid(tag[2]),
      .tag_out_valid(tag[3]), .psum_in_data(sum[2]), .psum_out_data(sum[3]), .scan_en(scan_en), .test_mode(test_mode),
      .scan_in(scan_p1), .scan_out(scan_p2));
  bp_partition u_part3 (.clk(clk), .rst_n(rst_n), .idx_hold(start_q), .ld_valid(start_q), .tag_in_valid(tag[3]),
      .tag_out_valid(tag[4]), .psum_in_data(sum[3]), .psum_out_data(sum[4]), .scan_en(scan_en), .test_mode(test_mode),
      .scan_in(scan_p2), .scan_out(scan_out));
  sg13g2_sdfrbpq_1 u_accumulate (.CLK(clk), .D(sum[4]), .RESET_B(rst_n), .SCD(tag[4]), .SCE(scan_en), .Q(sum_q));
endmodule
