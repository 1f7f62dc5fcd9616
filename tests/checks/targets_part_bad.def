# Deliberate bad input for the target check: a partition with too many hold buffers
# Four hold buffers of 7.3 um2 each against 156.0 um2 of cells, which is 18.6% of the cell area.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bp_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 860000 1420000 ) ;
COMPONENTS 6 ;
- u_lane_reg0 sg13g2_sdfrbpq_1 + PLACED ( 10000 10000 ) N ;
- u_lane_reg1 sg13g2_sdfrbpq_1 + PLACED ( 40000 10000 ) N ;
- hold1 sg13g2_buf_1 + PLACED ( 70000 10000 ) N ;
- hold2 sg13g2_buf_1 + PLACED ( 80000 10000 ) N ;
- hold3 sg13g2_buf_1 + PLACED ( 90000 10000 ) N ;
- hold4 sg13g2_buf_1 + PLACED ( 100000 10000 ) N ;
END COMPONENTS
END DESIGN
