# ============================================================================
# dunefield_prach_func.sdc: top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 888 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Typical-only SRAM views get a wider derate. At the top they appear only in
# a flat session, so the query may match nothing.
foreach master {fakeram7_256x32 fakeregfile_128x64} {
    set views [get_lib_cells -quiet */$master]
    if {[llength $views]} {
        set_timing_derate -cell_delay -early 0.90 $views
        set_timing_derate -cell_delay -late  1.10 $views
    }
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is held low in operation, and shift paths are timed in the
# shift mode. The layout flow sets FLOW_SCAN_FREE, so that scan_en gets its
# buffer tree and the shift paths get hold repair.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ingress, north edge
set_input_delay  {*}$outside -max 400 [get_ports {ingress_valid ingress_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {ingress_valid ingress_data[*]}]
set_output_delay {*}$outside -max 400 [get_ports ingress_ready]
set_output_delay {*}$outside -min 0   [get_ports ingress_ready]

# report, south edge
set_input_delay  {*}$outside -max 355 [get_ports report_ready]
set_input_delay  {*}$outside -min 0   [get_ports report_ready]
set_output_delay {*}$outside -max 355 [get_ports {report_valid report_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {report_valid report_data[*]}]

# pass-through
set_input_delay  {*}$outside -max 490 [get_ports {pass_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {pass_in[*]}]
set_output_delay {*}$outside -max 445 [get_ports {pass_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {pass_out[*]}]

# reset and scan
set_input_delay  {*}$outside -max 400 [get_ports {core_rst_n scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {core_rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

# Scan data is never captured at speed. In this mode scan_en is held low by
# the case analysis above, so every scan flop selects D and nothing that
# enters at scan_in reaches a register output; scan_out is read by the SoC's
# scan controller only while shifting, which the shift mode times at its own
# 2.0 ns budgets (an integration condition in the integration notes). The
# partitions' chains run the length of the spine between these ports, so
# their setup gets a second cycle. Hold stays on the launching edge.
set_multicycle_path 2 -setup -from [get_ports {scan_in[*]}]
set_multicycle_path 1 -hold  -from [get_ports {scan_in[*]}]
set_multicycle_path 2 -setup -to   [get_ports {scan_out[*]}]
set_multicycle_path 1 -hold  -to   [get_ports {scan_out[*]}]

# With scan_en free in the layout flow, it switches only at the shift clock,
# which is slower than five operating periods. Its hold check stays on the
# launching edge, so the shift paths keep their hold repair.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
    set_multicycle_path 5 -setup -from [get_ports scan_en]
    set_multicycle_path 4 -hold  -from [get_ports scan_en]
}
