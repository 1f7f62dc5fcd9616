# Deliberate bad input for the target check: the top's outline and channels
# The outline is 6,000 x 1,800 um (3.3:1 and 10.8 mm2), the first channel is 60 um wide and holds a cell.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rata_bp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6000000 1800000 ) ;
COMPONENTS 9 ;
- u_part0 bp_partition + FIXED ( 70000 10000 ) N ;
- u_part1 bp_partition + FIXED ( 990000 10000 ) N ;
- u_part2 bp_partition + FIXED ( 1890000 10000 ) N ;
- u_part3 bp_partition + FIXED ( 2790000 10000 ) N ;
- u_core_reg0 sg13g2_sdfrbpq_1 + PLACED ( 100000 1500000 ) N ;
- u_core_reg1 sg13g2_sdfrbpq_1 + PLACED ( 200000 1500000 ) N ;
- u_stray sg13g2_buf_4 + PLACED ( 940000 500000 ) N ;
- hold12 sg13g2_buf_1 + PLACED ( 300000 1500000 ) N ;
- hold13 sg13g2_buf_1 + PLACED ( 310000 1500000 ) N ;
END COMPONENTS
END DESIGN
