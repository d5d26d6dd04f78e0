# ============================================================================
# route.tcl: global route, antenna check and detailed route
# ============================================================================

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/hold.odb
source flow/common/open.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.20

# ----------------------------------------------------------------------------
# Memory pin edges
# ----------------------------------------------------------------------------
# The memories' M4 pins stand 24 nm from their own supply bars. A pin reached
# by a via from M5 gets an M4 landing that the router can't clear of the bar,
# so M5 is closed over each memory's pin edge while routing. The pins are
# then reached along M4 from the channel. The obstructions are taken out
# again before the database is written.
set pin_edges {}
set edge_width [expr {round(0.24 * $dbu)}]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend pin_edges [odb::dbObstruction_create $block $m5 \
        [$box xMin] [$box yMin] [expr {[$box xMin] + $edge_width}] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min

# The kit's technology LEF has no antenna rules, so this finds nothing and
# there is no diode cell to repair with. It stays to show that count.
check_antennas -report_file $build_dir/reports/route_antenna_global.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
    -output_drc $build_dir/reports/route_drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -verbose 1

foreach obstruction $pin_edges {
    odb::dbObstruction_destroy $obstruction
}

check_antennas -report_file $build_dir/reports/route_antenna.rpt
check_wiring

write_db      $build_dir/route.odb
write_def     $build_dir/route.def
write_verilog $build_dir/route.v
