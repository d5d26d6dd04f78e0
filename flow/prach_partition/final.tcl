# ============================================================================
# final.tcl: routed timing repair, fill and final database
# ============================================================================

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/route.odb
source flow/common/open.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set extraction_rules $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Routed timing repair
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_worst_slack -max
report_tns -max
report_worst_slack -min

# A little hold is kept in hand for the flat top, which reads hold inside
# the partition a few ps worse than the partition alone.
repair_routed_timing \
    -setup_margin 0 \
    -hold_margin  5 \
    -extract_args [list -ext_model_file $extraction_rules] \
    -route_args   [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only, because decaps placed after routing can break spacing
# to the wires over them. Each threshold flavor has its own, so that a gap
# takes the implant of its neighbours.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose
connect_supplies $block

set violations [detailed_route -check_only -output_drc $build_dir/reports/final_drc.rpt]
puts "Final: $violations router violations"
check_wiring

# The database and DEF are written before the last extraction, which would
# drop the router's patches.
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $extraction_rules
foreach corner $corners {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -corner $corner > $build_dir/reports/final_setup_$corner.txt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
        -corner $corner > $build_dir/reports/final_hold_$corner.txt
    report_clock_latency -corner $corner
    report_clock_skew -setup -corner $corner
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area
