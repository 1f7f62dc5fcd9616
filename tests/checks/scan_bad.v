// Deliberate bad input for the scan shift simulation
// Chain 1 traces from scan_in[1] to scan_out[1], but u_chain1_1 has its scan enable tied low, so it takes D in shift.

module scan_bad (clk, rst_n, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire clk_n;
  wire [3:0] first;
  wire [3:0] second;
  wire [3:0] third;

  sg13g2_inv_1 u_clock_inverter (.A(clk), .Y(clk_n));

  sg13g2_sdfrbpq_1 u_chain0_0 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(first[0]));
  sg13g2_sdfrbpq_1 u_chain0_1 (.CLK(clk_n), .D(1'b0), .RESET_B(rst_n), .SCD(first[0]), .SCE(scan_en), .Q(second[0]));
  sg13g2_sdfrbpq_1 u_chain0_2 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(second[0]), .SCE(scan_en), .Q(third[0]));

  sg13g2_sdfrbpq_1 u_chain1_0 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(first[1]));
  sg13g2_sdfrbpq_1 u_chain1_1 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(first[1]), .SCE(1'b0), .Q(second[1]));
  sg13g2_sdfrbpq_1 u_chain1_2 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(second[1]), .SCE(scan_en), .Q(third[1]));

  sg13g2_sdfrbpq_1 u_chain2_0 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(first[2]));
  sg13g2_sdfrbpq_1 u_chain2_1 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(first[2]), .SCE(scan_en), .Q(second[2]));
  sg13g2_sdfrbpq_1 u_chain2_2 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(second[2]), .SCE(scan_en), .Q(third[2]));

  sg13g2_sdfrbpq_1 u_chain3_0 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(first[3]));
  sg13g2_sdfrbpq_1 u_chain3_1 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(first[3]), .SCE(scan_en), .Q(second[3]));
  sg13g2_sdfrbpq_1 u_chain3_2 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(second[3]), .SCE(scan_en), .Q(third[3]));

  sg13g2_buf_1 u_out0 (.A(third[0]), .X(scan_out[0]));
  sg13g2_buf_1 u_out1 (.A(third[1]), .X(scan_out[1]));
  sg13g2_buf_1 u_out2 (.A(third[2]), .X(scan_out[2]));
  sg13g2_buf_1 u_out3 (.A(third[3]), .X(scan_out[3]));
endmodule
