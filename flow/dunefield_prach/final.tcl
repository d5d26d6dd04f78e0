# ============================================================================
# final.tcl: fill, final database, parasitics and reports
# ============================================================================

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/route.odb
source flow/common/open.tcl
source tools/layout_hooks.tcl
layout_settings

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# ----------------------------------------------------------------------------
# Routed timing repair
# ----------------------------------------------------------------------------
# Hold on the extracted wires, as sign-off reads it. The pass-through's scan
# paths run between neighbouring flops of one stage band, where hold repair
# before routing was left a fraction of a picosecond short at FF.
set extraction_rules $platform_dir/rcx_patterns.rules
dict for {layer resistance} $mesh_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
# Sign-off reads setup up to about 7 ps worse than this extraction (run R19,
# u_centre_return to u_eigen_combiner), so setup repair keeps 10 ps in hand.
repair_routed_timing \
    -setup_margin 10 \
    -hold_margin  2 \
    -extract_args [list -ext_model_file $extraction_rules] \
    -route_args   [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
set markers [finish_route]
puts "Final: $markers router markers left after mending"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
connect_supplies $block
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set antenna_count [check_antennas -report_file $build_dir/reports/final_antennas.txt]
puts "Final: $antenna_count antenna violations"
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
dict for {layer resistance} $mesh_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -corner SS > $build_dir/reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -corner FF > $build_dir/reports/final_hold.txt
foreach corner {SS FF} {
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_design_area
