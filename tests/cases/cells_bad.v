// Deliberate bad input for the approved cell check
// Every instance but u_good and u_flop uses a cell that the check must reject.

module cells_bad (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [3:0] a,
    input  wire       en,
    output wire       y,
    output wire       q,
    output wire       z
);

  wire n1, n2, n3, n4, g;

  // approved cells
  sg13g2_inv_1 u_good (.A(a[0]), .Y(n1));
  sg13g2_dfrbpq_1 u_flop (.CLK(clk), .RESET_B(rst_n), .D(n4), .Q(q));

  // four-input gate
  sg13g2_nand4_1 u_nand4 (.A(a[0]), .B(a[1]), .C(a[2]), .D(a[3]), .Y(n2));

  // latch that is not a clock gate
  sg13g2_dlhq_1 u_latch (.GATE(en), .D(n2), .Q(n3));

  // tristate driver
  sg13g2_ebufn_2 u_tristate (.A(n3), .TE_B(en), .Z(z));

  // delay cell
  sg13g2_dlygate4sd3_1 u_delay (.A(n1), .X(n4));

  // kit SRAM that the design does not use
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_sram ();

  // cell from no library
  made_up_cell u_unknown (.A(n1), .Y(g));

  assign y = g;

endmodule
