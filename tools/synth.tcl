# ============================================================================
# synth.tcl: gatesyn synthesis of one level
# ============================================================================

set design     $::env(DESIGN)
set build_dir  $::env(BUILD_DIR)
source flow/common/platform.tcl
source flow/$design/config.tcl

set_thread_count $::env(NUM_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Cell libraries come first because the first one read sets the time unit.
foreach lib [corner_libs SS $synthesis_flavors] {
    read_liberty $lib
}
foreach lib [concat $macro_libs $block_libs(SS)] {
    read_liberty $lib
}
read_lef -tech $tech_lef
read_lef [concat $cell_lefs $macro_lefs $block_lefs]
set_dont_use $synthesis_dont_use_cells

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set rtl_options {}
foreach {name value} $synth_parameters {
    lappend rtl_options -parameter $name=$value
}
foreach block $synth_blackboxes {
    lappend rtl_options -blackbox $block
}
read_rtl -top $design_top {*}$rtl_options {*}$::env(RTL_FILES)

# Registers pair by name with the RTL, for sign-off's structural check and
# for eqcheck, and always store the RTL's polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[llength $synth_keep_modules]} {
    set_keep_hierarchy {*}$synth_keep_modules
}
set_tie_cells -high $tie_high -low $tie_low

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Port budgets count from the mean clock arrival at the registers, which an
# ideal clock of zero latency matches. Without it the estimate would take the
# tree's depth off every output path.
set_clock_latency 0 [all_clocks]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -effort $synth_effort -stages $build_dir/synth_stages

report_results                 > $build_dir/reports/synth_results.txt
report_cell_usage -flat        > $build_dir/reports/synth_cells.txt
report_estimate -path_count 4  > $build_dir/reports/synth_estimate.txt
report_self_check              > $build_dir/reports/synth_self_check.txt
write_register_record -flat      $build_dir/synth_registers.tsv
write_netlist -flat -paths       $build_dir/synth.v
