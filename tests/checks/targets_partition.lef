# Deliberate bad input for the target check: the partition outline that the bad top places
VERSION 5.8 ;
MACRO bp_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 860 BY 1420 ;
END bp_partition
END LIBRARY
