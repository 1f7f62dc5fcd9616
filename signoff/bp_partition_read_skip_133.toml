# Rata-BP view-lane partition, release 1.4 at the 133 MHz grade
# The same build files as bp_partition_read_skip, judged at 7.5 ns against the 133 MHz limits.

include = ["signoff/bp_partition_133.limits.toml", "signoff/bp_partition_read_skip_133.layout.toml"]
design = "designs/bp_partition_read_skip_133.json"

# Planted faults
# Each must fail the bench. The half bit and request_men terms of the skip
# condition are the ones that the bench's pixels depend on, and the cosine
# table's gate of release 1.2 still stands in the patched RTL.
[[fault]]
name = "skip_compare_without_half"
patch = "tests/faults/read_skip_no_half.patch"
fails = "bench"

[[fault]]
name = "skip_without_request_men"
patch = "tests/faults/read_skip_no_request_men.patch"
fails = "bench"

[[fault]]
name = "cosine_gate_removed"
patch = "tests/faults/read_skip_cos_gate.patch"
fails = "bench"
