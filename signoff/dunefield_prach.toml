# ============================================================================
# dunefield_prach.toml: sign-off configuration of the top level
# ============================================================================

include = "signoff/dunefield_prach.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/dunefield_prach/synth.v"
def   = "build/dunefield_prach/final.def"
gds   = "build/dunefield_prach/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dunefield_prach_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dunefield_prach_shift.sdc"]

# ----------------------------------------------------------------------------
# Hardened partition and memories
# ----------------------------------------------------------------------------

[[macro]]
name = "prach_partition"
lef  = "build/prach_partition/views/prach_partition.lef"
gds  = "build/prach_partition/final.gds"
lib  = { slow = "build/prach_partition/views/prach_partition_SS.lib", fast = "build/prach_partition/views/prach_partition_FF.lib", typical = "build/prach_partition/views/prach_partition_TT.lib" }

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
