# Rata-BP view-lane partition, 133 MHz grade, on the layout of release 1.2
# The same build files as bp_partition_sram_idle, judged at 7.5 ns against the 133 MHz limits.

include = "signoff/bp_partition_133.limits.toml"
design = "designs/bp_partition_133.json"

# View store macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/bp_partition_133.func.sdc"]

# Mode shift runs the 25 MHz tester clock in both grades, so its constraints are the same file.
[[mode]]
name = "shift"
sdc = ["constraints/bp_partition.shift.sdc"]

# Port budgets
# Derived from flat timing of the top at 7.5 ns (runs/port_budgets_133.txt): the middle of the range between
# the largest time that a group's worst flat paths spend outside the partition and the smallest time that their
# inside parts allow, at the slow corner, to 0.1 ns. The constraints (constraints/bp_partition_133.func.sdc)
# give each figure and its pin.
[[timing.port]]
name = ["idx_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["ld_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["rst_n", "scan_en", "test_mode", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["psum_out_*", "tag_out_*"]
modes = ["func"]
output_ns = [0.0, 4.8]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 2.4]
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
