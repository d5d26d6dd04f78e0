# ============================================================================
# prach_partition_shift.sdc: partition constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 5000 [get_ports core_clk]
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
# Port electrical environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Spine interface
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the partition's registers, and
# the minimum delays are negative by the largest spine-to-partition clock
# offset (80 ps), as in operation.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Functional ports keep their operating budgets
set spine_inputs  [delete_from_list [all_inputs -no_clocks] $scan_inputs]
set spine_outputs [delete_from_list [all_outputs] $scan_outputs]
set_input_delay  {*}$outside -max 500 $spine_inputs
set_input_delay  {*}$outside -min -80 $spine_inputs
set_output_delay {*}$outside -max 500 $spine_outputs
set_output_delay {*}$outside -min -80 $spine_outputs

# Scan ports
# The top's 2.0 ns scan budgets and the spine's scan_en and scan_in trees
# reach the partitions up to 3.1 ns after their mean clock arrival at SS, so
# the partition takes 3.5 ns of the 5.0 ns shift period at its scan ports.
set_input_delay  {*}$outside -max 3500 $scan_inputs
set_input_delay  {*}$outside -min -80  $scan_inputs
set_output_delay {*}$outside -max 3500 $scan_outputs
set_output_delay {*}$outside -min -80  $scan_outputs
