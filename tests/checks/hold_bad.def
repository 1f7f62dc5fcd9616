# Deliberate bad input for the hold buffer script
# Three hold buffers of 7.3 um2 each against 589.7 um2 of cells, which is 3.7% of the cell area.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 30240 ) ;
COMPONENTS 16 ;
- u_flop0 sg13g2_sdfrbpq_1 + PLACED ( 4800 3780 ) N ;
- u_flop1 sg13g2_sdfrbpq_1 + PLACED ( 24000 3780 ) N ;
- u_flop2 sg13g2_sdfrbpq_1 + PLACED ( 48000 3780 ) N ;
- u_flop3 sg13g2_sdfrbpq_1 + PLACED ( 72000 3780 ) N ;
- u_flop4 sg13g2_sdfrbpq_1 + PLACED ( 4800 7560 ) FS ;
- u_flop5 sg13g2_sdfrbpq_1 + PLACED ( 24000 7560 ) FS ;
- u_flop6 sg13g2_sdfrbpq_1 + PLACED ( 48000 7560 ) FS ;
- u_flop7 sg13g2_sdfrbpq_1 + PLACED ( 72000 7560 ) FS ;
- u_add0 sg13g2_xor2_1 + PLACED ( 4800 11340 ) N ;
- u_add1 sg13g2_xor2_1 + PLACED ( 24000 11340 ) N ;
- u_add2 sg13g2_nand2_1 + PLACED ( 48000 11340 ) N ;
- hold1 sg13g2_buf_1 + PLACED ( 4800 15120 ) FS ;
- hold2 sg13g2_buf_1 + PLACED ( 24000 15120 ) FS ;
- hold3 sg13g2_buf_1 + PLACED ( 48000 15120 ) FS ;
- FILLER_0 sg13g2_fill_8 + PLACED ( 72000 11340 ) N ;
- clkbuf_0_clk sg13g2_buf_8 + PLACED ( 72000 15120 ) FS ;
END COMPONENTS
END DESIGN
