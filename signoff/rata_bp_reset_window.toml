# Rata-BP backprojector top level, release 1.6: no register takes a signal that a reset it does not share
# changes between clock edges

# The feed points are the west and east ends of every TopMetal2 strap, on the outline, as in release 1.5, whose
# straps the ECO leaves as they are.
include = ["signoff/rata_bp.limits.toml", "build/grid_sources/rata_bp_wide_grid.toml"]
design = "designs/rata_bp_reset_window.json"

# Band store and cosine table macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Hardened partition
# The partition of release 1.4, unchanged. The views are written by the partition's own layout run. The top simulates
# the partition as its RTL, so it needs no model here.
[[macro]]
name = "bp_partition"
lef = "build/bp_partition_read_skip/views/bp_partition.lef"
gds = "build/bp_partition_read_skip/final.gds"
lib = { slow = "build/bp_partition_read_skip/views/bp_partition_slow.lib", typical = "build/bp_partition_read_skip/views/bp_partition_typ.lib", fast = "build/bp_partition_read_skip/views/bp_partition_fast.lib" }
report = "build/signoff/bp_partition_reset_window/report.json"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/rata_bp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rata_bp.shift.sdc"]

# Scan
# Top chain k runs through the top's own segment k and then through two
# chains of partition k/2, which the RTL already wires from scan_in to scan_out.
# In the RTL each partition's first and third scan inputs come straight from the
# top's scan ports, while the layout puts the top's own chain segments in front
# of them. They feed only the scan data pin of a chain's first flip-flop, which
# the held scan_en deselects, so the comparison holds them at 0 too.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_part*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and the top's chain segments are added by the layout flow, not by the RTL"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["*u_slave.request"]
reason = "the APB request enters the core clock domain through the two-flop synchroniser u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["*u_core.acknowledge"]
reason = "the core's acknowledge returns to the APB clock domain through the two-flop synchroniser u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["*u_slave.request_address", "*u_slave.request_write", "*u_slave.request_data"]
reason = "address, direction and data are held stable while the request is high, and the core reads them only behind its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["*u_core.response_data", "*u_core.response_error"]
reason = "the response is held stable while the acknowledge is high, and the APB slave reads it only behind its synchronised acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-stage reset synchroniser"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "the registers are word aligned, so address bits 1:0 are ignored, and the slave starts every access in its setup phase and completes it from registered pready, so it needs no penable"

# Restricted views
# The flow reads the approved-list cell LEF and the kit's technology LEF, whose
# TopVia1 rule names differ from the sign-off command's default set.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "build/kit/sg13g2_stdcell.lef"]

# Build results
# The synthesis netlist is the patched RTL's. The layout is the routed top of release 1.5 after the reset window
# ECO (flow/reset_window.tcl), merged with the partition of release 1.4.
[files]
synth = "build/rata_bp_reset_window/synth.v"
def = "build/rata_bp_reset_window/8_final.def"
gds = "build/rata_bp_reset_window/final.gds"

# Functional ECO on the routed top of release 1.5
# The start is release 1.5's routed top before fill, which the ECO stage writes out as DEF. The inputs of the
# changed registers are built again beside them from the patched RTL's synthesis, the logic that no longer
# drives anything is removed, and only the touched nets are routed again. The new registers keep their RTL
# names. They are clock sinks on new leaves (eco_rw_clkbuf_leaf_*) that hang from the parents of their
# neighbours' leaves.
[frozen]
start = "build/rata_bp_reset_window/start.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["eco_rw_*", "*.apb_live*", "*.core_live*", "*.request_held*", "*.response_held*", "*.cos_req_held*",
    "*.port_*", "*.table_ready*"]
reason = "release 1.6 rebuilds only the APB slave's registers, the core's response registers and the cosine table's request path of the signed-off 1.5 top, with new registers beside them on new clock leaves"

# ECO size
# The stage adds 705 cells: the 511 cone cells, 48 registers, 86 ties and eight clock leaves of the plan, and
# the buffers and sizing of its repairs (reports/reset_window_cells.txt). Sign-off counts 1,331 nets
# rerouted. A few more cells and about a tenth more nets are allowed.
[[goal]]
figure = "cells_added"
max = 720

[[goal]]
figure = "nets_rerouted"
max = 1460

# Workload power
# The ECO adds about 700 cells to the top's 30,800, and the cells that it leaves driving nothing still switch.
[[goal]]
figure = "power_mw"
max = 200.0

# Planted faults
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
