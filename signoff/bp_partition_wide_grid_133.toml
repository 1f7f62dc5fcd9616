# Rata-BP view-lane partition, release 1.5 at the 133 MHz grade: fed as the top of release 1.5 feeds it
# Release 1.5 changes only the top's supply straps. The partition of release 1.4 is judged as it stands,
# with its configuration bp_partition_read_skip_133, fed on TopMetal1 at the centre of every TopVia2 array that
# the top of release 1.5 drops on its supply straps. scripts/grid_sources.py writes the feed points from both
# layouts by query (make grid-sources).
include = ["signoff/bp_partition_read_skip_133.toml", "build/grid_sources/bp_partition_wide_grid.toml"]
