# Rata-BP view-lane partition, release 1.2: SRAMs idle in test mode

include = "signoff/bp_partition.limits.toml"
design = "designs/bp_partition_sram_idle.json"

# View store macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/bp_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bp_partition.shift.sdc"]

# Port budgets
# The chain hop is one cycle from the last lane's register in one partition to
# lane 0's register in the next: about 2.3 ns inside the sender, 1.2 ns in the
# channel, and 4.3 ns for the 32-bit add in the receiver. Index and load ports
# come from top registers about 1.8 mm away and are registered at the pins.
[[timing.port]]
name = ["idx_*", "ld_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["psum_in_*", "tag_in_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["psum_out_*", "tag_out_*"]
modes = ["func"]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Restricted views
# The flow reads the approved-list cell LEF and the kit's technology LEF, whose
# TopVia1 rule names differ from the sign-off command's default set.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "build/kit/sg13g2_stdcell.lef"]

# Scan
# The RTL declares the scan ports and ties scan_out low; the flow swaps every
# flip-flop for its scan twin and stitches the four chains after placement.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the layout flow, not by the RTL"

# Build results
[files]
synth = "build/bp_partition_sram_idle/synth.v"
def = "build/bp_partition_sram_idle/8_final.def"
gds = "build/bp_partition_sram_idle/final.gds"

# Functional ECO on the routed layout of release 1.1
# Each SRAM's memory enable gets one gate beside its pin, and only the touched
# nets are routed again. The start is the routed 1.1 database before fill,
# which the ECO stage writes out as DEF.
[frozen]
start = "build/bp_partition_sram_idle/start.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.2 changes only the SRAM memory enables of the signed-off 1.1 layout"

# ECO size
# The stage adds one gate for each of the four view SRAMs and reroutes
# 11 nets, the touched ones alone (reports/sram_idle_gates.txt).
# One more cell and about a tenth more nets are allowed.
[[goal]]
figure = "cells_added"
min = 4
max = 5

[[goal]]
figure = "nets_rerouted"
max = 13

# Planted fault
# With the cosine table's gate taken out of the patched RTL, the table is
# written in test mode and the core reset run reconstructs with the wrong one.
[[fault]]
name = "cosine_gate_removed"
patch = "tests/faults/sram_idle_cos_gate.patch"
fails = "bench"
