# Rata-BP view-lane partition, release 1.6 at the 133 MHz grade
# The same build files as bp_partition_reset_window, judged at 7.5 ns against the 133 MHz limits.
include = ["signoff/bp_partition_133.limits.toml", "signoff/bp_partition_read_skip_133.layout.toml",
    "build/grid_sources/bp_partition_wide_grid.toml"]
design = "designs/bp_partition_reset_window_133.json"

# Planted faults
# Each must fail the bench. They are release 1.4's, on the copy of release 1.6.
[[fault]]
name = "skip_compare_without_half"
patch = "tests/faults/reset_window_no_half.patch"
fails = "bench"

[[fault]]
name = "skip_without_request_men"
patch = "tests/faults/reset_window_no_request_men.patch"
fails = "bench"

[[fault]]
name = "cosine_gate_removed"
patch = "tests/faults/reset_window_cos_gate.patch"
fails = "bench"
