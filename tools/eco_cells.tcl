# ============================================================================
# eco_cells.tcl: gatesyn synthesis of the ECO's added logic
# ============================================================================

set build_dir $::env(BUILD_DIR)
set design    dunefield_prach
source flow/common/platform.tcl

set_thread_count $::env(NUM_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
foreach lib [corner_libs SS $synthesis_flavors] {
    read_liberty $lib
}
read_lef -tech $tech_lef
read_lef $cell_lefs
set_dont_use $synthesis_dont_use_cells

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top noise_floor_cells $::env(ECO_CELLS_RTL)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high $tie_high -low $tie_low
read_sdc $::env(ECO_CELLS_SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -effort medium
report_cell_usage -flat > $build_dir/eco_cells_usage.txt
write_netlist -flat $build_dir/eco_cells.v
