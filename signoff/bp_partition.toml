# Rata-BP view-lane partition

include = "signoff/bp_partition.limits.toml"
design = "designs/bp_partition.json"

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
synth = "build/bp_partition/synth.v"
def = "build/bp_partition/8_final.def"
gds = "build/bp_partition/final.gds"
