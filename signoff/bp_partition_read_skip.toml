# Rata-BP view-lane partition, release 1.4: view reads skipped when the word is already held

include = ["signoff/bp_partition.limits.toml", "signoff/bp_partition_read_skip.layout.toml"]
design = "designs/bp_partition_read_skip.json"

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
