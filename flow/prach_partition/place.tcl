# ============================================================================
# place.tcl: port buffers, repair and detailed placement
# ============================================================================

set stage_input $::env(BUILD_DIR)/global.odb
source flow/common/open.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# Every switching port gets a buffer, and repair_design builds the scan_en
# tree along with the other high-fanout nets.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
connect_supplies $block

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -corner SS > $build_dir/reports/place_setup.txt
report_worst_slack -max
report_tns -max
report_design_area

# SLVT comes only from repair and must stay under a third of the cells
set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || $master eq $tap_cell} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
puts [format "Place: SLVT %d of %d cells (%.1f %%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

write_db      $build_dir/place.odb
write_def     $build_dir/place.def
write_verilog $build_dir/place.v
