# Rata-BP view-lane partition: the layout and checks of release 1.4 at the 133 MHz grade
# Included by each configuration that judges the partition of release 1.4, with its own design description.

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
synth = "build/bp_partition_read_skip/synth.v"
def = "build/bp_partition_read_skip/8_final.def"
gds = "build/bp_partition_read_skip/final.gds"

# Functional ECO on the routed partition of release 1.2
# Each view SRAM gets a skip register, its address compare and one gate at its
# memory enable, placed beside the request registers, and only the touched
# nets are routed again. The start is the routed 1.2 database before fill,
# which the ECO stage writes out as DEF. The four new registers are clock tree
# sinks of their own.
[frozen]
start = "build/bp_partition_read_skip/start.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["*request_skip*"]
reason = "release 1.4 adds only the held-read skip of the four view SRAMs to the signed-off 1.2 layout; each new skip register is a new clock sink beside its wrapper's request registers"

# ECO size
# The stage adds 18 cells for each of the four view SRAMs and reroutes
# 184 nets, 172 touched and 12 moved by the router (reports/read_skip_cells.txt).
# A few more cells and about a tenth more nets are allowed.
[[goal]]
figure = "cells_added"
min = 72
max = 76

[[goal]]
figure = "nets_rerouted"
max = 200

# Workload power
# The skipped reads take the view SRAMs from 29.0 mW to about 10 mW, and the
# partition from 52.6 mW to about 33 mW.
[[goal]]
figure = "power_mw"
max = 36.0
