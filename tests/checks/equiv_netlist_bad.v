// Deliberate bad input for the equivalence netlist edits
// A top stand-in whose scan chains end inside the partitions, so it has no scan_out port, and whose partitions take
// their scan inputs as whole vectors rather than as concatenations.

module rata_bp (clk, rst_n, scan_en, test_mode, scan_in);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [7:0] scan_in;
  wire [3:0] scan_p0;
  wire [3:0] scan_p1;

  bp_partition u_part0 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode),
      .scan_in(scan_in[3:0]), .scan_out(scan_p0));
  bp_partition u_part1 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode),
      .scan_in(scan_in[7:4]), .scan_out(scan_p1));
endmodule
