# ============================================================================
# prach_partition.toml: sign-off configuration of the partition
# ============================================================================

include = "signoff/prach_partition.limits.toml"
design  = "designs/prach_partition.json"

[files]
synth = "build/prach_partition/synth/prach_partition.v"
def   = "build/prach_partition/final/prach_partition.def"
gds   = "build/prach_partition/final/prach_partition.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/prach_partition_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/prach_partition_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first placement"
