# Release 1.4's top, fed at both ends of its TopMetal2 straps
# The configuration differs from rata_bp_read_skip by the feed points alone: the west and east end of
# every TopMetal2 strap, where the straps of release 1.4 stop. It measures the drop before the grid ECO of
# release 1.5, in runs of power and ir alone.
include = ["signoff/rata_bp_read_skip.toml", "build/grid_sources/rata_bp_read_skip.toml"]
