# Rata-BP view-lane partition, release 1.6: judged inside the top's patched RTL
# Release 1.6 changes only the top's logic. The partition of release 1.4 is judged as it stands, fed as the top
# of release 1.5 feeds it (the ECO leaves the top's straps as they are), with the testbench and the top's RTL of
# release 1.6 around it.
include = ["signoff/bp_partition.limits.toml", "signoff/bp_partition_read_skip.layout.toml",
    "build/grid_sources/bp_partition_wide_grid.toml"]
design = "designs/bp_partition_reset_window.json"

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
