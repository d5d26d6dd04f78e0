# ============================================================================
# prach_partition.toml: sign-off configuration of the partition
# ============================================================================

include = "signoff/prach_partition.limits.toml"
design  = "designs/prach_partition.json"

# Every time-out is stretched eight times, for the mutant proofs on 41,000
# cells, which stopped undecided at the default limit. Run R11 showed the
# proofs' own CPU limit unchanged by it.
patience = 8

[files]
synth = "build/prach_partition/synth.v"
def   = "build/prach_partition/final.def"
gds   = "build/prach_partition/final.gds"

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
# Port budgets
# ----------------------------------------------------------------------------
# One set for all eight placed contexts. The spine's registers may lead or
# trail the partition's mean arrival by the 80 ps skew budget, so every port
# takes -80 ps as its minimum delay and hold repair lands inside the partition.
# In shift the spine's scan trees take up to 1.1 ns beyond the top's 2.0 ns
# scan budgets, so the scan ports take 3.5 ns.

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [-0.080, 3.5]
output_ns = [-0.080, 3.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["func", "shift"]
input_ns  = [-0.080, 0.5]
output_ns = [-0.080, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# The views hold the kit's timing without its placeholder power, since
# power.macro_mw already gives each memory the specification's figure.

[[macro]]
name  = "fakeram7_256x32"
lib   = "build/memories/fakeram7_256x32.lib"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
lib   = "build/memories/fakeregfile_128x64.lib"
model = ["sim/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first placement"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Release 2.0's outline, fixed at its RTL freeze from 54% utilization:
# 112.86 x 112.86 um

[[goal]]
figure = "die_area_um2"
max    = 12738
