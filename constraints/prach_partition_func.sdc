# ============================================================================
# prach_partition_func.sdc: partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 888 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is held low in operation, and shift paths are timed in the shift
# mode. The layout flow sets FLOW_SCAN_FREE so that shift paths get hold repair.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Spine interface
# ----------------------------------------------------------------------------
# Every port meets a spine register, and delays count from the mean clock
# arrival at the partition's registers. The minimum delays are negative by the
# largest spine-to-partition clock offset (80 ps), so hold repair on port
# paths lands inside the partition and not in the spine.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set spine_inputs [all_inputs -no_clocks]
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    set spine_inputs [delete_from_list $spine_inputs [get_ports scan_en]]
}
set_input_delay  {*}$outside -max 500 $spine_inputs
set_input_delay  {*}$outside -min -80 $spine_inputs
set_output_delay {*}$outside -max 500 [all_outputs]
set_output_delay {*}$outside -min -80 [all_outputs]

# With scan_en free in the layout flow, it and the scan inputs switch only at
# the shift clock, which is slower than five operating periods. Their hold
# check stays on the launching edge so that the shift paths keep their hold
# repair, which would otherwise fight the operating period's setup.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
    set_multicycle_path 5 -setup -from [get_ports scan_en]
    set_multicycle_path 4 -hold  -from [get_ports scan_en]
    set_multicycle_path 5 -setup -from [get_ports scan_in*]
    set_multicycle_path 4 -hold  -from [get_ports scan_in*]
} else {
    # Scan data is never captured at speed. With scan_en held low by the case
    # analysis above, every scan flop selects D, so nothing that enters at
    # scan_in reaches a register output in this mode, and its setup gets a
    # second cycle as at the top. The partition bench changes scan_in at
    # every edge of every run. Hold stays on the launching edge.
    set_multicycle_path 2 -setup -from [get_ports scan_in*]
    set_multicycle_path 1 -hold  -from [get_ports scan_in*]
}
