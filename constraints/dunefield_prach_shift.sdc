# ============================================================================
# dunefield_prach_shift.sdc: top level, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 5000 [get_ports core_clk]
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

# reset
set_input_delay  {*}$outside -max 400 [get_ports core_rst_n]
set_input_delay  {*}$outside -min 0   [get_ports core_rst_n]

# scan, with scan_en switching
set_input_delay  {*}$outside -max 2000 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]
