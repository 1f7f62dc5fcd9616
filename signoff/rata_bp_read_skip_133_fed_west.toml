# Release 1.4's top at the 133 MHz grade, fed at the west ends of its TopMetal2 straps alone
# Information for the integrator: the drop of a block fed from one end. No limit applies to it.
include = ["signoff/rata_bp_read_skip_133.toml", "build/grid_sources/rata_bp_read_skip_west.toml"]
