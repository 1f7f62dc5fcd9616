// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;
  import scan_shift_setup::*;

  logic tester_clock = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic [7:0] pattern [CYCLES];

  scan_shift_dut u_dut (
    .tester_clock(tester_clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run the tester clock at 25 MHz
  always #20 tester_clock = ~tester_clock;

  // Strobe 5 ns before each rising edge and apply 5 ns after it
  initial begin
    $readmemb(PATTERN, pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #15;
      $display("SHIFT %0d %b", cycle, scan_out);
      #10;
      scan_in = pattern[cycle];
      #15;
    end
    $display("scan_shift_tb: %0d cycles shifted", CYCLES);
    $finish;
  end
endmodule
