# ============================================================================
# dunefield_prach_eco.toml: sign-off configuration of the noise-floor ECO
# ============================================================================
# The ECO edits release 1.0's routed top. It is judged against the top's
# own limits, on the patched RTL and bench, and held to release 1.0's layout
# by the frozen table.

include  = "signoff/dunefield_prach.limits.toml"
name     = "dunefield_prach_eco"
design   = "build/eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/synth.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

# ----------------------------------------------------------------------------
# Frozen release 1.0 layout
# ----------------------------------------------------------------------------
[frozen]
start  = "build/dunefield_prach/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = []
reason = "release 1.0's routed top; the ECO replaces no cell, it adds its own and moves the threshold operand's pins onto them"

# ----------------------------------------------------------------------------
# ECO goals
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# The added logic synthesizes to 264 cells, the operand takes at most one
# inverter for each of its 39 bits, and repair may add a fifth more.
[[goal]]
figure = "cells_added"
max    = 360

[[goal]]
figure = "nets_rerouted"

# ----------------------------------------------------------------------------
# Supply bumps
# ----------------------------------------------------------------------------
# The top's bump array, generated into both configurations by
# scripts/bump_sources.py (make bump-sources).

[power]
# begin generated feed points
sources.VDD = [
    ["M9", 14.0, 15.0], ["M9", 14.0, 20.0], ["M9", 14.0, 25.0], ["M9", 22.0, 15.0], ["M9", 22.0, 20.0], ["M9", 22.0, 25.0],
    ["M9", 54.0, 15.0], ["M9", 54.0, 20.0], ["M9", 54.0, 25.0], ["M9", 62.0, 15.0], ["M9", 62.0, 20.0], ["M9", 62.0, 25.0],
    ["M9", 94.0, 15.0], ["M9", 94.0, 20.0], ["M9", 94.0, 25.0], ["M9", 102.0, 15.0], ["M9", 102.0, 20.0], ["M9", 102.0, 25.0],
    ["M9", 134.0, 15.0], ["M9", 134.0, 20.0], ["M9", 134.0, 25.0], ["M9", 142.0, 15.0], ["M9", 142.0, 20.0], ["M9", 142.0, 25.0],
    ["M9", 174.0, 15.0], ["M9", 174.0, 20.0], ["M9", 174.0, 25.0], ["M9", 182.0, 15.0], ["M9", 182.0, 20.0], ["M9", 182.0, 25.0],
    ["M9", 214.0, 15.0], ["M9", 214.0, 20.0], ["M9", 214.0, 25.0], ["M9", 222.0, 15.0], ["M9", 222.0, 20.0], ["M9", 222.0, 25.0],
    ["M9", 254.0, 15.0], ["M9", 254.0, 20.0], ["M9", 254.0, 25.0], ["M9", 262.0, 15.0], ["M9", 262.0, 20.0], ["M9", 262.0, 25.0],
    ["M9", 294.0, 15.0], ["M9", 294.0, 20.0], ["M9", 294.0, 25.0], ["M9", 302.0, 15.0], ["M9", 302.0, 20.0], ["M9", 302.0, 25.0],
    ["M9", 14.0, 55.0], ["M9", 14.0, 60.0], ["M9", 14.0, 65.0], ["M9", 22.0, 55.0], ["M9", 22.0, 60.0], ["M9", 22.0, 65.0],
    ["M9", 54.0, 55.0], ["M9", 54.0, 60.0], ["M9", 54.0, 65.0], ["M9", 62.0, 55.0], ["M9", 62.0, 60.0], ["M9", 62.0, 65.0],
    ["M9", 94.0, 55.0], ["M9", 94.0, 60.0], ["M9", 94.0, 65.0], ["M9", 102.0, 55.0], ["M9", 102.0, 60.0], ["M9", 102.0, 65.0],
    ["M9", 134.0, 55.0], ["M9", 134.0, 60.0], ["M9", 134.0, 65.0], ["M9", 142.0, 55.0], ["M9", 142.0, 60.0], ["M9", 142.0, 65.0],
    ["M9", 174.0, 55.0], ["M9", 174.0, 60.0], ["M9", 174.0, 65.0], ["M9", 182.0, 55.0], ["M9", 182.0, 60.0], ["M9", 182.0, 65.0],
    ["M9", 214.0, 55.0], ["M9", 214.0, 60.0], ["M9", 214.0, 65.0], ["M9", 222.0, 55.0], ["M9", 222.0, 60.0], ["M9", 222.0, 65.0],
    ["M9", 254.0, 55.0], ["M9", 254.0, 60.0], ["M9", 254.0, 65.0], ["M9", 262.0, 55.0], ["M9", 262.0, 60.0], ["M9", 262.0, 65.0],
    ["M9", 294.0, 55.0], ["M9", 294.0, 60.0], ["M9", 294.0, 65.0], ["M9", 302.0, 55.0], ["M9", 302.0, 60.0], ["M9", 302.0, 65.0],
    ["M9", 14.0, 95.0], ["M9", 14.0, 100.0], ["M9", 14.0, 105.0], ["M9", 22.0, 95.0], ["M9", 22.0, 100.0], ["M9", 22.0, 105.0],
    ["M9", 54.0, 95.0], ["M9", 54.0, 100.0], ["M9", 54.0, 105.0], ["M9", 62.0, 95.0], ["M9", 62.0, 100.0], ["M9", 62.0, 105.0],
    ["M9", 94.0, 95.0], ["M9", 94.0, 100.0], ["M9", 94.0, 105.0], ["M9", 102.0, 95.0], ["M9", 102.0, 100.0], ["M9", 102.0, 105.0],
    ["M9", 134.0, 95.0], ["M9", 134.0, 100.0], ["M9", 134.0, 105.0], ["M9", 142.0, 95.0], ["M9", 142.0, 100.0], ["M9", 142.0, 105.0],
    ["M9", 174.0, 95.0], ["M9", 174.0, 100.0], ["M9", 174.0, 105.0], ["M9", 182.0, 95.0], ["M9", 182.0, 100.0], ["M9", 182.0, 105.0],
    ["M9", 214.0, 95.0], ["M9", 214.0, 100.0], ["M9", 214.0, 105.0], ["M9", 222.0, 95.0], ["M9", 222.0, 100.0], ["M9", 222.0, 105.0],
    ["M9", 254.0, 95.0], ["M9", 254.0, 100.0], ["M9", 254.0, 105.0], ["M9", 262.0, 95.0], ["M9", 262.0, 100.0], ["M9", 262.0, 105.0],
    ["M9", 294.0, 95.0], ["M9", 294.0, 100.0], ["M9", 294.0, 105.0], ["M9", 302.0, 95.0], ["M9", 302.0, 100.0], ["M9", 302.0, 105.0],
    ["M9", 14.0, 135.0], ["M9", 14.0, 140.0], ["M9", 14.0, 145.0], ["M9", 22.0, 135.0], ["M9", 22.0, 140.0], ["M9", 22.0, 145.0],
    ["M9", 54.0, 135.0], ["M9", 54.0, 140.0], ["M9", 54.0, 145.0], ["M9", 62.0, 135.0], ["M9", 62.0, 140.0], ["M9", 62.0, 145.0],
    ["M9", 94.0, 135.0], ["M9", 94.0, 140.0], ["M9", 94.0, 145.0], ["M9", 102.0, 135.0], ["M9", 102.0, 140.0], ["M9", 102.0, 145.0],
    ["M9", 134.0, 135.0], ["M9", 134.0, 140.0], ["M9", 134.0, 145.0], ["M9", 142.0, 135.0], ["M9", 142.0, 140.0], ["M9", 142.0, 145.0],
    ["M9", 174.0, 135.0], ["M9", 174.0, 140.0], ["M9", 174.0, 145.0], ["M9", 182.0, 135.0], ["M9", 182.0, 140.0], ["M9", 182.0, 145.0],
    ["M9", 214.0, 135.0], ["M9", 214.0, 140.0], ["M9", 214.0, 145.0], ["M9", 222.0, 135.0], ["M9", 222.0, 140.0], ["M9", 222.0, 145.0],
    ["M9", 254.0, 135.0], ["M9", 254.0, 140.0], ["M9", 254.0, 145.0], ["M9", 262.0, 135.0], ["M9", 262.0, 140.0], ["M9", 262.0, 145.0],
    ["M9", 294.0, 135.0], ["M9", 294.0, 140.0], ["M9", 294.0, 145.0], ["M9", 302.0, 135.0], ["M9", 302.0, 140.0], ["M9", 302.0, 145.0],
    ["M9", 14.0, 175.0], ["M9", 14.0, 180.0], ["M9", 14.0, 185.0], ["M9", 22.0, 175.0], ["M9", 22.0, 180.0], ["M9", 22.0, 185.0],
    ["M9", 54.0, 175.0], ["M9", 54.0, 180.0], ["M9", 54.0, 185.0], ["M9", 62.0, 175.0], ["M9", 62.0, 180.0], ["M9", 62.0, 185.0],
    ["M9", 94.0, 175.0], ["M9", 94.0, 180.0], ["M9", 94.0, 185.0], ["M9", 102.0, 175.0], ["M9", 102.0, 180.0], ["M9", 102.0, 185.0],
    ["M9", 134.0, 175.0], ["M9", 134.0, 180.0], ["M9", 134.0, 185.0], ["M9", 142.0, 175.0], ["M9", 142.0, 180.0], ["M9", 142.0, 185.0],
    ["M9", 174.0, 175.0], ["M9", 174.0, 180.0], ["M9", 174.0, 185.0], ["M9", 182.0, 175.0], ["M9", 182.0, 180.0], ["M9", 182.0, 185.0],
    ["M9", 214.0, 175.0], ["M9", 214.0, 180.0], ["M9", 214.0, 185.0], ["M9", 222.0, 175.0], ["M9", 222.0, 180.0], ["M9", 222.0, 185.0],
    ["M9", 254.0, 175.0], ["M9", 254.0, 180.0], ["M9", 254.0, 185.0], ["M9", 262.0, 175.0], ["M9", 262.0, 180.0], ["M9", 262.0, 185.0],
    ["M9", 294.0, 175.0], ["M9", 294.0, 180.0], ["M9", 294.0, 185.0], ["M9", 302.0, 175.0], ["M9", 302.0, 180.0], ["M9", 302.0, 185.0],
    ["M9", 14.0, 215.0], ["M9", 14.0, 220.0], ["M9", 14.0, 225.0], ["M9", 22.0, 215.0], ["M9", 22.0, 220.0], ["M9", 22.0, 225.0],
    ["M9", 54.0, 215.0], ["M9", 54.0, 220.0], ["M9", 54.0, 225.0], ["M9", 62.0, 215.0], ["M9", 62.0, 220.0], ["M9", 62.0, 225.0],
    ["M9", 94.0, 215.0], ["M9", 94.0, 220.0], ["M9", 94.0, 225.0], ["M9", 102.0, 215.0], ["M9", 102.0, 220.0], ["M9", 102.0, 225.0],
    ["M9", 134.0, 215.0], ["M9", 134.0, 220.0], ["M9", 134.0, 225.0], ["M9", 142.0, 215.0], ["M9", 142.0, 220.0], ["M9", 142.0, 225.0],
    ["M9", 174.0, 215.0], ["M9", 174.0, 220.0], ["M9", 174.0, 225.0], ["M9", 182.0, 215.0], ["M9", 182.0, 220.0], ["M9", 182.0, 225.0],
    ["M9", 214.0, 215.0], ["M9", 214.0, 220.0], ["M9", 214.0, 225.0], ["M9", 222.0, 215.0], ["M9", 222.0, 220.0], ["M9", 222.0, 225.0],
    ["M9", 254.0, 215.0], ["M9", 254.0, 220.0], ["M9", 254.0, 225.0], ["M9", 262.0, 215.0], ["M9", 262.0, 220.0], ["M9", 262.0, 225.0],
    ["M9", 294.0, 215.0], ["M9", 294.0, 220.0], ["M9", 294.0, 225.0], ["M9", 302.0, 215.0], ["M9", 302.0, 220.0], ["M9", 302.0, 225.0],
    ["M9", 14.0, 255.0], ["M9", 14.0, 260.0], ["M9", 14.0, 265.0], ["M9", 22.0, 255.0], ["M9", 22.0, 260.0], ["M9", 22.0, 265.0],
    ["M9", 54.0, 255.0], ["M9", 54.0, 260.0], ["M9", 54.0, 265.0], ["M9", 62.0, 255.0], ["M9", 62.0, 260.0], ["M9", 62.0, 265.0],
    ["M9", 94.0, 255.0], ["M9", 94.0, 260.0], ["M9", 94.0, 265.0], ["M9", 102.0, 255.0], ["M9", 102.0, 260.0], ["M9", 102.0, 265.0],
    ["M9", 134.0, 255.0], ["M9", 134.0, 260.0], ["M9", 134.0, 265.0], ["M9", 142.0, 255.0], ["M9", 142.0, 260.0], ["M9", 142.0, 265.0],
    ["M9", 174.0, 255.0], ["M9", 174.0, 260.0], ["M9", 174.0, 265.0], ["M9", 182.0, 255.0], ["M9", 182.0, 260.0], ["M9", 182.0, 265.0],
    ["M9", 214.0, 255.0], ["M9", 214.0, 260.0], ["M9", 214.0, 265.0], ["M9", 222.0, 255.0], ["M9", 222.0, 260.0], ["M9", 222.0, 265.0],
    ["M9", 254.0, 255.0], ["M9", 254.0, 260.0], ["M9", 254.0, 265.0], ["M9", 262.0, 255.0], ["M9", 262.0, 260.0], ["M9", 262.0, 265.0],
    ["M9", 294.0, 255.0], ["M9", 294.0, 260.0], ["M9", 294.0, 265.0], ["M9", 302.0, 255.0], ["M9", 302.0, 260.0], ["M9", 302.0, 265.0],
    ["M9", 14.0, 295.0], ["M9", 14.0, 300.0], ["M9", 14.0, 305.0], ["M9", 22.0, 295.0], ["M9", 22.0, 300.0], ["M9", 22.0, 305.0],
    ["M9", 54.0, 295.0], ["M9", 54.0, 300.0], ["M9", 54.0, 305.0], ["M9", 62.0, 295.0], ["M9", 62.0, 300.0], ["M9", 62.0, 305.0],
    ["M9", 94.0, 295.0], ["M9", 94.0, 300.0], ["M9", 94.0, 305.0], ["M9", 102.0, 295.0], ["M9", 102.0, 300.0], ["M9", 102.0, 305.0],
    ["M9", 134.0, 295.0], ["M9", 134.0, 300.0], ["M9", 134.0, 305.0], ["M9", 142.0, 295.0], ["M9", 142.0, 300.0], ["M9", 142.0, 305.0],
    ["M9", 174.0, 295.0], ["M9", 174.0, 300.0], ["M9", 174.0, 305.0], ["M9", 182.0, 295.0], ["M9", 182.0, 300.0], ["M9", 182.0, 305.0],
    ["M9", 214.0, 295.0], ["M9", 214.0, 300.0], ["M9", 214.0, 305.0], ["M9", 222.0, 295.0], ["M9", 222.0, 300.0], ["M9", 222.0, 305.0],
    ["M9", 254.0, 295.0], ["M9", 254.0, 300.0], ["M9", 254.0, 305.0], ["M9", 262.0, 295.0], ["M9", 262.0, 300.0], ["M9", 262.0, 305.0],
    ["M9", 294.0, 295.0], ["M9", 294.0, 300.0], ["M9", 294.0, 305.0], ["M9", 302.0, 295.0], ["M9", 302.0, 300.0], ["M9", 302.0, 305.0],
    ["M9", 14.0, 335.0], ["M9", 14.0, 340.0], ["M9", 14.0, 345.0], ["M9", 22.0, 335.0], ["M9", 22.0, 340.0], ["M9", 22.0, 345.0],
    ["M9", 54.0, 335.0], ["M9", 54.0, 340.0], ["M9", 54.0, 345.0], ["M9", 62.0, 335.0], ["M9", 62.0, 340.0], ["M9", 62.0, 345.0],
    ["M9", 94.0, 335.0], ["M9", 94.0, 340.0], ["M9", 94.0, 345.0], ["M9", 102.0, 335.0], ["M9", 102.0, 340.0], ["M9", 102.0, 345.0],
    ["M9", 134.0, 335.0], ["M9", 134.0, 340.0], ["M9", 134.0, 345.0], ["M9", 142.0, 335.0], ["M9", 142.0, 340.0], ["M9", 142.0, 345.0],
    ["M9", 174.0, 335.0], ["M9", 174.0, 340.0], ["M9", 174.0, 345.0], ["M9", 182.0, 335.0], ["M9", 182.0, 340.0], ["M9", 182.0, 345.0],
    ["M9", 214.0, 335.0], ["M9", 214.0, 340.0], ["M9", 214.0, 345.0], ["M9", 222.0, 335.0], ["M9", 222.0, 340.0], ["M9", 222.0, 345.0],
    ["M9", 254.0, 335.0], ["M9", 254.0, 340.0], ["M9", 254.0, 345.0], ["M9", 262.0, 335.0], ["M9", 262.0, 340.0], ["M9", 262.0, 345.0],
    ["M9", 294.0, 335.0], ["M9", 294.0, 340.0], ["M9", 294.0, 345.0], ["M9", 302.0, 335.0], ["M9", 302.0, 340.0], ["M9", 302.0, 345.0],
    ["M9", 14.0, 375.0], ["M9", 14.0, 380.0], ["M9", 14.0, 385.0], ["M9", 22.0, 375.0], ["M9", 22.0, 380.0], ["M9", 22.0, 385.0],
    ["M9", 54.0, 375.0], ["M9", 54.0, 380.0], ["M9", 54.0, 385.0], ["M9", 62.0, 375.0], ["M9", 62.0, 380.0], ["M9", 62.0, 385.0],
    ["M9", 94.0, 375.0], ["M9", 94.0, 380.0], ["M9", 94.0, 385.0], ["M9", 102.0, 375.0], ["M9", 102.0, 380.0], ["M9", 102.0, 385.0],
    ["M9", 134.0, 375.0], ["M9", 134.0, 380.0], ["M9", 134.0, 385.0], ["M9", 142.0, 375.0], ["M9", 142.0, 380.0], ["M9", 142.0, 385.0],
    ["M9", 174.0, 375.0], ["M9", 174.0, 380.0], ["M9", 174.0, 385.0], ["M9", 182.0, 375.0], ["M9", 182.0, 380.0], ["M9", 182.0, 385.0],
    ["M9", 214.0, 375.0], ["M9", 214.0, 380.0], ["M9", 214.0, 385.0], ["M9", 222.0, 375.0], ["M9", 222.0, 380.0], ["M9", 222.0, 385.0],
    ["M9", 254.0, 375.0], ["M9", 254.0, 380.0], ["M9", 254.0, 385.0], ["M9", 262.0, 375.0], ["M9", 262.0, 380.0], ["M9", 262.0, 385.0],
    ["M9", 294.0, 375.0], ["M9", 294.0, 380.0], ["M9", 294.0, 385.0], ["M9", 302.0, 375.0], ["M9", 302.0, 380.0], ["M9", 302.0, 385.0],
    ["M9", 14.0, 415.0], ["M9", 14.0, 420.0], ["M9", 14.0, 425.0], ["M9", 22.0, 415.0], ["M9", 22.0, 420.0], ["M9", 22.0, 425.0],
    ["M9", 54.0, 415.0], ["M9", 54.0, 420.0], ["M9", 54.0, 425.0], ["M9", 62.0, 415.0], ["M9", 62.0, 420.0], ["M9", 62.0, 425.0],
    ["M9", 94.0, 415.0], ["M9", 94.0, 420.0], ["M9", 94.0, 425.0], ["M9", 102.0, 415.0], ["M9", 102.0, 420.0], ["M9", 102.0, 425.0],
    ["M9", 134.0, 415.0], ["M9", 134.0, 420.0], ["M9", 134.0, 425.0], ["M9", 142.0, 415.0], ["M9", 142.0, 420.0], ["M9", 142.0, 425.0],
    ["M9", 174.0, 415.0], ["M9", 174.0, 420.0], ["M9", 174.0, 425.0], ["M9", 182.0, 415.0], ["M9", 182.0, 420.0], ["M9", 182.0, 425.0],
    ["M9", 214.0, 415.0], ["M9", 214.0, 420.0], ["M9", 214.0, 425.0], ["M9", 222.0, 415.0], ["M9", 222.0, 420.0], ["M9", 222.0, 425.0],
    ["M9", 254.0, 415.0], ["M9", 254.0, 420.0], ["M9", 254.0, 425.0], ["M9", 262.0, 415.0], ["M9", 262.0, 420.0], ["M9", 262.0, 425.0],
    ["M9", 294.0, 415.0], ["M9", 294.0, 420.0], ["M9", 294.0, 425.0], ["M9", 302.0, 415.0], ["M9", 302.0, 420.0], ["M9", 302.0, 425.0],
    ["M9", 14.0, 455.0], ["M9", 14.0, 460.0], ["M9", 14.0, 465.0], ["M9", 22.0, 455.0], ["M9", 22.0, 460.0], ["M9", 22.0, 465.0],
    ["M9", 54.0, 455.0], ["M9", 54.0, 460.0], ["M9", 54.0, 465.0], ["M9", 62.0, 455.0], ["M9", 62.0, 460.0], ["M9", 62.0, 465.0],
    ["M9", 94.0, 455.0], ["M9", 94.0, 460.0], ["M9", 94.0, 465.0], ["M9", 102.0, 455.0], ["M9", 102.0, 460.0], ["M9", 102.0, 465.0],
    ["M9", 134.0, 455.0], ["M9", 134.0, 460.0], ["M9", 134.0, 465.0], ["M9", 142.0, 455.0], ["M9", 142.0, 460.0], ["M9", 142.0, 465.0],
    ["M9", 174.0, 455.0], ["M9", 174.0, 460.0], ["M9", 174.0, 465.0], ["M9", 182.0, 455.0], ["M9", 182.0, 460.0], ["M9", 182.0, 465.0],
    ["M9", 214.0, 455.0], ["M9", 214.0, 460.0], ["M9", 214.0, 465.0], ["M9", 222.0, 455.0], ["M9", 222.0, 460.0], ["M9", 222.0, 465.0],
    ["M9", 254.0, 455.0], ["M9", 254.0, 460.0], ["M9", 254.0, 465.0], ["M9", 262.0, 455.0], ["M9", 262.0, 460.0], ["M9", 262.0, 465.0],
    ["M9", 294.0, 455.0], ["M9", 294.0, 460.0], ["M9", 294.0, 465.0], ["M9", 302.0, 455.0], ["M9", 302.0, 460.0], ["M9", 302.0, 465.0],
    ["M9", 14.0, 495.0], ["M9", 14.0, 500.0], ["M9", 14.0, 505.0], ["M9", 22.0, 495.0], ["M9", 22.0, 500.0], ["M9", 22.0, 505.0],
    ["M9", 54.0, 495.0], ["M9", 54.0, 500.0], ["M9", 54.0, 505.0], ["M9", 62.0, 495.0], ["M9", 62.0, 500.0], ["M9", 62.0, 505.0],
    ["M9", 94.0, 495.0], ["M9", 94.0, 500.0], ["M9", 94.0, 505.0], ["M9", 102.0, 495.0], ["M9", 102.0, 500.0], ["M9", 102.0, 505.0],
    ["M9", 134.0, 495.0], ["M9", 134.0, 500.0], ["M9", 134.0, 505.0], ["M9", 142.0, 495.0], ["M9", 142.0, 500.0], ["M9", 142.0, 505.0],
    ["M9", 174.0, 495.0], ["M9", 174.0, 500.0], ["M9", 174.0, 505.0], ["M9", 182.0, 495.0], ["M9", 182.0, 500.0], ["M9", 182.0, 505.0],
    ["M9", 214.0, 495.0], ["M9", 214.0, 500.0], ["M9", 214.0, 505.0], ["M9", 222.0, 495.0], ["M9", 222.0, 500.0], ["M9", 222.0, 505.0],
    ["M9", 254.0, 495.0], ["M9", 254.0, 500.0], ["M9", 254.0, 505.0], ["M9", 262.0, 495.0], ["M9", 262.0, 500.0], ["M9", 262.0, 505.0],
    ["M9", 294.0, 495.0], ["M9", 294.0, 500.0], ["M9", 294.0, 505.0], ["M9", 302.0, 495.0], ["M9", 302.0, 500.0], ["M9", 302.0, 505.0],
    ["M9", 14.0, 535.0], ["M9", 14.0, 540.0], ["M9", 14.0, 545.0], ["M9", 22.0, 535.0], ["M9", 22.0, 540.0], ["M9", 22.0, 545.0],
    ["M9", 54.0, 535.0], ["M9", 54.0, 540.0], ["M9", 54.0, 545.0], ["M9", 62.0, 535.0], ["M9", 62.0, 540.0], ["M9", 62.0, 545.0],
    ["M9", 94.0, 535.0], ["M9", 94.0, 540.0], ["M9", 94.0, 545.0], ["M9", 102.0, 535.0], ["M9", 102.0, 540.0], ["M9", 102.0, 545.0],
    ["M9", 134.0, 535.0], ["M9", 134.0, 540.0], ["M9", 134.0, 545.0], ["M9", 142.0, 535.0], ["M9", 142.0, 540.0], ["M9", 142.0, 545.0],
    ["M9", 174.0, 535.0], ["M9", 174.0, 540.0], ["M9", 174.0, 545.0], ["M9", 182.0, 535.0], ["M9", 182.0, 540.0], ["M9", 182.0, 545.0],
    ["M9", 214.0, 535.0], ["M9", 214.0, 540.0], ["M9", 214.0, 545.0], ["M9", 222.0, 535.0], ["M9", 222.0, 540.0], ["M9", 222.0, 545.0],
    ["M9", 254.0, 535.0], ["M9", 254.0, 540.0], ["M9", 254.0, 545.0], ["M9", 262.0, 535.0], ["M9", 262.0, 540.0], ["M9", 262.0, 545.0],
    ["M9", 294.0, 535.0], ["M9", 294.0, 540.0], ["M9", 294.0, 545.0], ["M9", 302.0, 535.0], ["M9", 302.0, 540.0], ["M9", 302.0, 545.0],
]
sources.VSS = [
    ["M9", 34.0, 35.0], ["M9", 34.0, 40.0], ["M9", 34.0, 45.0], ["M9", 42.0, 35.0], ["M9", 42.0, 40.0], ["M9", 42.0, 45.0],
    ["M9", 74.0, 35.0], ["M9", 74.0, 40.0], ["M9", 74.0, 45.0], ["M9", 82.0, 35.0], ["M9", 82.0, 40.0], ["M9", 82.0, 45.0],
    ["M9", 114.0, 35.0], ["M9", 114.0, 40.0], ["M9", 114.0, 45.0], ["M9", 122.0, 35.0], ["M9", 122.0, 40.0], ["M9", 122.0, 45.0],
    ["M9", 154.0, 35.0], ["M9", 154.0, 40.0], ["M9", 154.0, 45.0], ["M9", 162.0, 35.0], ["M9", 162.0, 40.0], ["M9", 162.0, 45.0],
    ["M9", 194.0, 35.0], ["M9", 194.0, 40.0], ["M9", 194.0, 45.0], ["M9", 202.0, 35.0], ["M9", 202.0, 40.0], ["M9", 202.0, 45.0],
    ["M9", 234.0, 35.0], ["M9", 234.0, 40.0], ["M9", 234.0, 45.0], ["M9", 242.0, 35.0], ["M9", 242.0, 40.0], ["M9", 242.0, 45.0],
    ["M9", 274.0, 35.0], ["M9", 274.0, 40.0], ["M9", 274.0, 45.0], ["M9", 282.0, 35.0], ["M9", 282.0, 40.0], ["M9", 282.0, 45.0],
    ["M9", 34.0, 75.0], ["M9", 34.0, 80.0], ["M9", 34.0, 85.0], ["M9", 42.0, 75.0], ["M9", 42.0, 80.0], ["M9", 42.0, 85.0],
    ["M9", 74.0, 75.0], ["M9", 74.0, 80.0], ["M9", 74.0, 85.0], ["M9", 82.0, 75.0], ["M9", 82.0, 80.0], ["M9", 82.0, 85.0],
    ["M9", 114.0, 75.0], ["M9", 114.0, 80.0], ["M9", 114.0, 85.0], ["M9", 122.0, 75.0], ["M9", 122.0, 80.0], ["M9", 122.0, 85.0],
    ["M9", 154.0, 75.0], ["M9", 154.0, 80.0], ["M9", 154.0, 85.0], ["M9", 162.0, 75.0], ["M9", 162.0, 80.0], ["M9", 162.0, 85.0],
    ["M9", 194.0, 75.0], ["M9", 194.0, 80.0], ["M9", 194.0, 85.0], ["M9", 202.0, 75.0], ["M9", 202.0, 80.0], ["M9", 202.0, 85.0],
    ["M9", 234.0, 75.0], ["M9", 234.0, 80.0], ["M9", 234.0, 85.0], ["M9", 242.0, 75.0], ["M9", 242.0, 80.0], ["M9", 242.0, 85.0],
    ["M9", 274.0, 75.0], ["M9", 274.0, 80.0], ["M9", 274.0, 85.0], ["M9", 282.0, 75.0], ["M9", 282.0, 80.0], ["M9", 282.0, 85.0],
    ["M9", 34.0, 115.0], ["M9", 34.0, 120.0], ["M9", 34.0, 125.0], ["M9", 42.0, 115.0], ["M9", 42.0, 120.0], ["M9", 42.0, 125.0],
    ["M9", 74.0, 115.0], ["M9", 74.0, 120.0], ["M9", 74.0, 125.0], ["M9", 82.0, 115.0], ["M9", 82.0, 120.0], ["M9", 82.0, 125.0],
    ["M9", 114.0, 115.0], ["M9", 114.0, 120.0], ["M9", 114.0, 125.0], ["M9", 122.0, 115.0], ["M9", 122.0, 120.0], ["M9", 122.0, 125.0],
    ["M9", 154.0, 115.0], ["M9", 154.0, 120.0], ["M9", 154.0, 125.0], ["M9", 162.0, 115.0], ["M9", 162.0, 120.0], ["M9", 162.0, 125.0],
    ["M9", 194.0, 115.0], ["M9", 194.0, 120.0], ["M9", 194.0, 125.0], ["M9", 202.0, 115.0], ["M9", 202.0, 120.0], ["M9", 202.0, 125.0],
    ["M9", 234.0, 115.0], ["M9", 234.0, 120.0], ["M9", 234.0, 125.0], ["M9", 242.0, 115.0], ["M9", 242.0, 120.0], ["M9", 242.0, 125.0],
    ["M9", 274.0, 115.0], ["M9", 274.0, 120.0], ["M9", 274.0, 125.0], ["M9", 282.0, 115.0], ["M9", 282.0, 120.0], ["M9", 282.0, 125.0],
    ["M9", 34.0, 155.0], ["M9", 34.0, 160.0], ["M9", 34.0, 165.0], ["M9", 42.0, 155.0], ["M9", 42.0, 160.0], ["M9", 42.0, 165.0],
    ["M9", 74.0, 155.0], ["M9", 74.0, 160.0], ["M9", 74.0, 165.0], ["M9", 82.0, 155.0], ["M9", 82.0, 160.0], ["M9", 82.0, 165.0],
    ["M9", 114.0, 155.0], ["M9", 114.0, 160.0], ["M9", 114.0, 165.0], ["M9", 122.0, 155.0], ["M9", 122.0, 160.0], ["M9", 122.0, 165.0],
    ["M9", 154.0, 155.0], ["M9", 154.0, 160.0], ["M9", 154.0, 165.0], ["M9", 162.0, 155.0], ["M9", 162.0, 160.0], ["M9", 162.0, 165.0],
    ["M9", 194.0, 155.0], ["M9", 194.0, 160.0], ["M9", 194.0, 165.0], ["M9", 202.0, 155.0], ["M9", 202.0, 160.0], ["M9", 202.0, 165.0],
    ["M9", 234.0, 155.0], ["M9", 234.0, 160.0], ["M9", 234.0, 165.0], ["M9", 242.0, 155.0], ["M9", 242.0, 160.0], ["M9", 242.0, 165.0],
    ["M9", 274.0, 155.0], ["M9", 274.0, 160.0], ["M9", 274.0, 165.0], ["M9", 282.0, 155.0], ["M9", 282.0, 160.0], ["M9", 282.0, 165.0],
    ["M9", 34.0, 195.0], ["M9", 34.0, 200.0], ["M9", 34.0, 205.0], ["M9", 42.0, 195.0], ["M9", 42.0, 200.0], ["M9", 42.0, 205.0],
    ["M9", 74.0, 195.0], ["M9", 74.0, 200.0], ["M9", 74.0, 205.0], ["M9", 82.0, 195.0], ["M9", 82.0, 200.0], ["M9", 82.0, 205.0],
    ["M9", 114.0, 195.0], ["M9", 114.0, 200.0], ["M9", 114.0, 205.0], ["M9", 122.0, 195.0], ["M9", 122.0, 200.0], ["M9", 122.0, 205.0],
    ["M9", 154.0, 195.0], ["M9", 154.0, 200.0], ["M9", 154.0, 205.0], ["M9", 162.0, 195.0], ["M9", 162.0, 200.0], ["M9", 162.0, 205.0],
    ["M9", 194.0, 195.0], ["M9", 194.0, 200.0], ["M9", 194.0, 205.0], ["M9", 202.0, 195.0], ["M9", 202.0, 200.0], ["M9", 202.0, 205.0],
    ["M9", 234.0, 195.0], ["M9", 234.0, 200.0], ["M9", 234.0, 205.0], ["M9", 242.0, 195.0], ["M9", 242.0, 200.0], ["M9", 242.0, 205.0],
    ["M9", 274.0, 195.0], ["M9", 274.0, 200.0], ["M9", 274.0, 205.0], ["M9", 282.0, 195.0], ["M9", 282.0, 200.0], ["M9", 282.0, 205.0],
    ["M9", 34.0, 235.0], ["M9", 34.0, 240.0], ["M9", 34.0, 245.0], ["M9", 42.0, 235.0], ["M9", 42.0, 240.0], ["M9", 42.0, 245.0],
    ["M9", 74.0, 235.0], ["M9", 74.0, 240.0], ["M9", 74.0, 245.0], ["M9", 82.0, 235.0], ["M9", 82.0, 240.0], ["M9", 82.0, 245.0],
    ["M9", 114.0, 235.0], ["M9", 114.0, 240.0], ["M9", 114.0, 245.0], ["M9", 122.0, 235.0], ["M9", 122.0, 240.0], ["M9", 122.0, 245.0],
    ["M9", 154.0, 235.0], ["M9", 154.0, 240.0], ["M9", 154.0, 245.0], ["M9", 162.0, 235.0], ["M9", 162.0, 240.0], ["M9", 162.0, 245.0],
    ["M9", 194.0, 235.0], ["M9", 194.0, 240.0], ["M9", 194.0, 245.0], ["M9", 202.0, 235.0], ["M9", 202.0, 240.0], ["M9", 202.0, 245.0],
    ["M9", 234.0, 235.0], ["M9", 234.0, 240.0], ["M9", 234.0, 245.0], ["M9", 242.0, 235.0], ["M9", 242.0, 240.0], ["M9", 242.0, 245.0],
    ["M9", 274.0, 235.0], ["M9", 274.0, 240.0], ["M9", 274.0, 245.0], ["M9", 282.0, 235.0], ["M9", 282.0, 240.0], ["M9", 282.0, 245.0],
    ["M9", 34.0, 275.0], ["M9", 34.0, 280.0], ["M9", 34.0, 285.0], ["M9", 42.0, 275.0], ["M9", 42.0, 280.0], ["M9", 42.0, 285.0],
    ["M9", 74.0, 275.0], ["M9", 74.0, 280.0], ["M9", 74.0, 285.0], ["M9", 82.0, 275.0], ["M9", 82.0, 280.0], ["M9", 82.0, 285.0],
    ["M9", 114.0, 275.0], ["M9", 114.0, 280.0], ["M9", 114.0, 285.0], ["M9", 122.0, 275.0], ["M9", 122.0, 280.0], ["M9", 122.0, 285.0],
    ["M9", 154.0, 275.0], ["M9", 154.0, 280.0], ["M9", 154.0, 285.0], ["M9", 162.0, 275.0], ["M9", 162.0, 280.0], ["M9", 162.0, 285.0],
    ["M9", 194.0, 275.0], ["M9", 194.0, 280.0], ["M9", 194.0, 285.0], ["M9", 202.0, 275.0], ["M9", 202.0, 280.0], ["M9", 202.0, 285.0],
    ["M9", 234.0, 275.0], ["M9", 234.0, 280.0], ["M9", 234.0, 285.0], ["M9", 242.0, 275.0], ["M9", 242.0, 280.0], ["M9", 242.0, 285.0],
    ["M9", 274.0, 275.0], ["M9", 274.0, 280.0], ["M9", 274.0, 285.0], ["M9", 282.0, 275.0], ["M9", 282.0, 280.0], ["M9", 282.0, 285.0],
    ["M9", 34.0, 315.0], ["M9", 34.0, 320.0], ["M9", 34.0, 325.0], ["M9", 42.0, 315.0], ["M9", 42.0, 320.0], ["M9", 42.0, 325.0],
    ["M9", 74.0, 315.0], ["M9", 74.0, 320.0], ["M9", 74.0, 325.0], ["M9", 82.0, 315.0], ["M9", 82.0, 320.0], ["M9", 82.0, 325.0],
    ["M9", 114.0, 315.0], ["M9", 114.0, 320.0], ["M9", 114.0, 325.0], ["M9", 122.0, 315.0], ["M9", 122.0, 320.0], ["M9", 122.0, 325.0],
    ["M9", 154.0, 315.0], ["M9", 154.0, 320.0], ["M9", 154.0, 325.0], ["M9", 162.0, 315.0], ["M9", 162.0, 320.0], ["M9", 162.0, 325.0],
    ["M9", 194.0, 315.0], ["M9", 194.0, 320.0], ["M9", 194.0, 325.0], ["M9", 202.0, 315.0], ["M9", 202.0, 320.0], ["M9", 202.0, 325.0],
    ["M9", 234.0, 315.0], ["M9", 234.0, 320.0], ["M9", 234.0, 325.0], ["M9", 242.0, 315.0], ["M9", 242.0, 320.0], ["M9", 242.0, 325.0],
    ["M9", 274.0, 315.0], ["M9", 274.0, 320.0], ["M9", 274.0, 325.0], ["M9", 282.0, 315.0], ["M9", 282.0, 320.0], ["M9", 282.0, 325.0],
    ["M9", 34.0, 355.0], ["M9", 34.0, 360.0], ["M9", 34.0, 365.0], ["M9", 42.0, 355.0], ["M9", 42.0, 360.0], ["M9", 42.0, 365.0],
    ["M9", 74.0, 355.0], ["M9", 74.0, 360.0], ["M9", 74.0, 365.0], ["M9", 82.0, 355.0], ["M9", 82.0, 360.0], ["M9", 82.0, 365.0],
    ["M9", 114.0, 355.0], ["M9", 114.0, 360.0], ["M9", 114.0, 365.0], ["M9", 122.0, 355.0], ["M9", 122.0, 360.0], ["M9", 122.0, 365.0],
    ["M9", 154.0, 355.0], ["M9", 154.0, 360.0], ["M9", 154.0, 365.0], ["M9", 162.0, 355.0], ["M9", 162.0, 360.0], ["M9", 162.0, 365.0],
    ["M9", 194.0, 355.0], ["M9", 194.0, 360.0], ["M9", 194.0, 365.0], ["M9", 202.0, 355.0], ["M9", 202.0, 360.0], ["M9", 202.0, 365.0],
    ["M9", 234.0, 355.0], ["M9", 234.0, 360.0], ["M9", 234.0, 365.0], ["M9", 242.0, 355.0], ["M9", 242.0, 360.0], ["M9", 242.0, 365.0],
    ["M9", 274.0, 355.0], ["M9", 274.0, 360.0], ["M9", 274.0, 365.0], ["M9", 282.0, 355.0], ["M9", 282.0, 360.0], ["M9", 282.0, 365.0],
    ["M9", 34.0, 395.0], ["M9", 34.0, 400.0], ["M9", 34.0, 405.0], ["M9", 42.0, 395.0], ["M9", 42.0, 400.0], ["M9", 42.0, 405.0],
    ["M9", 74.0, 395.0], ["M9", 74.0, 400.0], ["M9", 74.0, 405.0], ["M9", 82.0, 395.0], ["M9", 82.0, 400.0], ["M9", 82.0, 405.0],
    ["M9", 114.0, 395.0], ["M9", 114.0, 400.0], ["M9", 114.0, 405.0], ["M9", 122.0, 395.0], ["M9", 122.0, 400.0], ["M9", 122.0, 405.0],
    ["M9", 154.0, 395.0], ["M9", 154.0, 400.0], ["M9", 154.0, 405.0], ["M9", 162.0, 395.0], ["M9", 162.0, 400.0], ["M9", 162.0, 405.0],
    ["M9", 194.0, 395.0], ["M9", 194.0, 400.0], ["M9", 194.0, 405.0], ["M9", 202.0, 395.0], ["M9", 202.0, 400.0], ["M9", 202.0, 405.0],
    ["M9", 234.0, 395.0], ["M9", 234.0, 400.0], ["M9", 234.0, 405.0], ["M9", 242.0, 395.0], ["M9", 242.0, 400.0], ["M9", 242.0, 405.0],
    ["M9", 274.0, 395.0], ["M9", 274.0, 400.0], ["M9", 274.0, 405.0], ["M9", 282.0, 395.0], ["M9", 282.0, 400.0], ["M9", 282.0, 405.0],
    ["M9", 34.0, 435.0], ["M9", 34.0, 440.0], ["M9", 34.0, 445.0], ["M9", 42.0, 435.0], ["M9", 42.0, 440.0], ["M9", 42.0, 445.0],
    ["M9", 74.0, 435.0], ["M9", 74.0, 440.0], ["M9", 74.0, 445.0], ["M9", 82.0, 435.0], ["M9", 82.0, 440.0], ["M9", 82.0, 445.0],
    ["M9", 114.0, 435.0], ["M9", 114.0, 440.0], ["M9", 114.0, 445.0], ["M9", 122.0, 435.0], ["M9", 122.0, 440.0], ["M9", 122.0, 445.0],
    ["M9", 154.0, 435.0], ["M9", 154.0, 440.0], ["M9", 154.0, 445.0], ["M9", 162.0, 435.0], ["M9", 162.0, 440.0], ["M9", 162.0, 445.0],
    ["M9", 194.0, 435.0], ["M9", 194.0, 440.0], ["M9", 194.0, 445.0], ["M9", 202.0, 435.0], ["M9", 202.0, 440.0], ["M9", 202.0, 445.0],
    ["M9", 234.0, 435.0], ["M9", 234.0, 440.0], ["M9", 234.0, 445.0], ["M9", 242.0, 435.0], ["M9", 242.0, 440.0], ["M9", 242.0, 445.0],
    ["M9", 274.0, 435.0], ["M9", 274.0, 440.0], ["M9", 274.0, 445.0], ["M9", 282.0, 435.0], ["M9", 282.0, 440.0], ["M9", 282.0, 445.0],
    ["M9", 34.0, 475.0], ["M9", 34.0, 480.0], ["M9", 34.0, 485.0], ["M9", 42.0, 475.0], ["M9", 42.0, 480.0], ["M9", 42.0, 485.0],
    ["M9", 74.0, 475.0], ["M9", 74.0, 480.0], ["M9", 74.0, 485.0], ["M9", 82.0, 475.0], ["M9", 82.0, 480.0], ["M9", 82.0, 485.0],
    ["M9", 114.0, 475.0], ["M9", 114.0, 480.0], ["M9", 114.0, 485.0], ["M9", 122.0, 475.0], ["M9", 122.0, 480.0], ["M9", 122.0, 485.0],
    ["M9", 154.0, 475.0], ["M9", 154.0, 480.0], ["M9", 154.0, 485.0], ["M9", 162.0, 475.0], ["M9", 162.0, 480.0], ["M9", 162.0, 485.0],
    ["M9", 194.0, 475.0], ["M9", 194.0, 480.0], ["M9", 194.0, 485.0], ["M9", 202.0, 475.0], ["M9", 202.0, 480.0], ["M9", 202.0, 485.0],
    ["M9", 234.0, 475.0], ["M9", 234.0, 480.0], ["M9", 234.0, 485.0], ["M9", 242.0, 475.0], ["M9", 242.0, 480.0], ["M9", 242.0, 485.0],
    ["M9", 274.0, 475.0], ["M9", 274.0, 480.0], ["M9", 274.0, 485.0], ["M9", 282.0, 475.0], ["M9", 282.0, 480.0], ["M9", 282.0, 485.0],
    ["M9", 34.0, 515.0], ["M9", 34.0, 520.0], ["M9", 34.0, 525.0], ["M9", 42.0, 515.0], ["M9", 42.0, 520.0], ["M9", 42.0, 525.0],
    ["M9", 74.0, 515.0], ["M9", 74.0, 520.0], ["M9", 74.0, 525.0], ["M9", 82.0, 515.0], ["M9", 82.0, 520.0], ["M9", 82.0, 525.0],
    ["M9", 114.0, 515.0], ["M9", 114.0, 520.0], ["M9", 114.0, 525.0], ["M9", 122.0, 515.0], ["M9", 122.0, 520.0], ["M9", 122.0, 525.0],
    ["M9", 154.0, 515.0], ["M9", 154.0, 520.0], ["M9", 154.0, 525.0], ["M9", 162.0, 515.0], ["M9", 162.0, 520.0], ["M9", 162.0, 525.0],
    ["M9", 194.0, 515.0], ["M9", 194.0, 520.0], ["M9", 194.0, 525.0], ["M9", 202.0, 515.0], ["M9", 202.0, 520.0], ["M9", 202.0, 525.0],
    ["M9", 234.0, 515.0], ["M9", 234.0, 520.0], ["M9", 234.0, 525.0], ["M9", 242.0, 515.0], ["M9", 242.0, 520.0], ["M9", 242.0, 525.0],
    ["M9", 274.0, 515.0], ["M9", 274.0, 520.0], ["M9", 274.0, 525.0], ["M9", 282.0, 515.0], ["M9", 282.0, 520.0], ["M9", 282.0, 525.0],
    ["M9", 34.0, 555.0], ["M9", 34.0, 560.0], ["M9", 34.0, 565.0], ["M9", 42.0, 555.0], ["M9", 42.0, 560.0], ["M9", 42.0, 565.0],
    ["M9", 74.0, 555.0], ["M9", 74.0, 560.0], ["M9", 74.0, 565.0], ["M9", 82.0, 555.0], ["M9", 82.0, 560.0], ["M9", 82.0, 565.0],
    ["M9", 114.0, 555.0], ["M9", 114.0, 560.0], ["M9", 114.0, 565.0], ["M9", 122.0, 555.0], ["M9", 122.0, 560.0], ["M9", 122.0, 565.0],
    ["M9", 154.0, 555.0], ["M9", 154.0, 560.0], ["M9", 154.0, 565.0], ["M9", 162.0, 555.0], ["M9", 162.0, 560.0], ["M9", 162.0, 565.0],
    ["M9", 194.0, 555.0], ["M9", 194.0, 560.0], ["M9", 194.0, 565.0], ["M9", 202.0, 555.0], ["M9", 202.0, 560.0], ["M9", 202.0, 565.0],
    ["M9", 234.0, 555.0], ["M9", 234.0, 560.0], ["M9", 234.0, 565.0], ["M9", 242.0, 555.0], ["M9", 242.0, 560.0], ["M9", 242.0, 565.0],
    ["M9", 274.0, 555.0], ["M9", 274.0, 560.0], ["M9", 274.0, 565.0], ["M9", 282.0, 555.0], ["M9", 282.0, 560.0], ["M9", 282.0, 565.0],
]
# end generated feed points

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
