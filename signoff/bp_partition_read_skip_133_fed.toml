# Release 1.4's partition at the 133 MHz grade, fed as the top feeds it
# The configuration differs from bp_partition_read_skip_133 by the feed points alone: the centre of every
# TopVia2 array that the top drops on the partition's TopMetal1 straps. It measures the drop before the
# grid ECO of release 1.5, in runs of power and ir alone.
include = ["signoff/bp_partition_read_skip_133.toml", "build/grid_sources/bp_partition_read_skip.toml"]
